#pragma once

#include <cmath>
#include <cstdio>
#include <cstdint>
#include <deque>
#include <functional>
#include <queue>
#include <random>
#include <vector>

namespace tb {

constexpr double kBitPs = 1e6 / 600.0;  // 600 Mb/s a lane
constexpr uint16_t kTrainPattern = 0x155B;
constexpr uint16_t kLockPattern = 0x2B4D;

inline uint16_t rotate_bits(uint16_t pattern, int by) {
  by &= 15;
  return uint16_t((pattern >> by) | (pattern << ((16 - by) & 15)));
}

// INBOUND LANES
// The ASIC's own bit clock drifts against the oscillator. Every lane has a fixed skew, and the
// forwarded clock edge sits in the middle of each unskewed bit. Data and frame edges also get a
// random jitter, because without it every delay tap samples cleanly and the sweep finds no eye edge.
struct InboundPhy {
  static constexpr int kLanes = 8;  // six data, frame, clock
  static constexpr int kFramePin = 6;
  static constexpr int kClockPin = 7;

  struct Event {
    uint64_t time;
    uint64_t order;
    int pin;
    bool value;
    bool operator>(const Event& other) const {
      return time != other.time ? time > other.time : order > other.order;
    }
  };

  double skew[kLanes] = {};
  double jitter_ps = 0;
  std::minstd_rand jitter_random;
  double ppm_offset = 0, ppm_swing = 0, swing_period_ps = 1;
  std::function<void(uint32_t&, uint8_t&)> next_word;

  double slot_time = 0;
  int slot = 0;
  bool stopped = false;         // the forwarded clock and every lane stand still
  bool invert_frame = false;    // the frame lane is inverted on the board
  uint32_t word_data = 0;
  uint8_t word_frame = 0;
  bool level[kLanes] = {};
  uint64_t order = 0;
  uint64_t words = 0;
  double ppm_low = 1e9, ppm_high = -1e9;
  std::priority_queue<Event, std::vector<Event>, std::greater<Event>> events;

  double ppm_at(double t) const {
    return ppm_offset + ppm_swing * std::sin(2 * M_PI * t / swing_period_ps);
  }

  void push(double t, int pin, bool value) {
    events.push({uint64_t(std::llround(t)), order++, pin, value});
  }

  double jitter() {
    return jitter_ps > 0 ? std::uniform_real_distribution<double>(0.0, jitter_ps)(jitter_random) : 0.0;
  }

  void next_slot() {
    if (slot == 0) {
      next_word(word_data, word_frame);
      words++;
    }
    for (int l = 0; l < 6; l++) {
      bool bit = (word_data >> (4 * l + slot)) & 1;
      if (bit != level[l]) push(slot_time + skew[l] + jitter(), l, bit);
      level[l] = bit;
    }
    bool frame_bit = ((word_frame >> slot) & 1) ^ invert_frame;
    if (frame_bit != level[kFramePin]) push(slot_time + skew[kFramePin] + jitter(), kFramePin, frame_bit);
    level[kFramePin] = frame_bit;
    double ppm = ppm_at(slot_time);
    ppm_low = std::min(ppm_low, ppm);
    ppm_high = std::max(ppm_high, ppm);
    double bit = kBitPs * (1.0 + ppm * 1e-6);
    level[kClockPin] = !level[kClockPin];
    push(slot_time + bit / 2, kClockPin, level[kClockPin]);
    slot_time += bit;
    slot = (slot + 1) & 3;
  }

  uint64_t next_time(uint64_t now) {
    if (stopped) return events.empty() ? UINT64_MAX : events.top().time;
    while (events.empty() || slot_time < double(now) + 4 * kBitPs) next_slot();
    return events.top().time;
  }

  // The word in progress is lost. The clock comes back at a new phase, with new lane skews.
  void stop() { stopped = true; }
  void resume(uint64_t now, double phase, const double* new_skew) {
    stopped = false;
    slot = 0;
    slot_time = std::max(slot_time, double(now)) + phase;
    for (int l = 0; l < 7; l++) skew[l] = new_skew[l];
  }
};

// OUTBOUND RECEIVER
// The ASIC receiver measures where each lane's transitions fall against the forwarded clock,
// samples every lane half a bit away from them, then finds the bit and word position of each
// lane from the pattern. It loses lock after a run of words it cannot classify.
struct OutboundPhy {
  static constexpr int kLanes = 13;  // twelve data, frame
  static constexpr int kFrameLane = 12;
  static constexpr int kRing = 64;

  enum State { kMeasure, kAlign, kVerify, kLocked };

  double skew[kLanes] = {};
  std::function<void(const uint8_t* bytes, uint8_t frame)> on_word;  // six bytes
  std::function<void(int pattern)> on_pattern;                       // 0 train, 1 lock, -1 other
  std::function<void(const uint8_t* nibble)> on_lanes;               // every word once locked, frame lane last

  State state = kMeasure;
  bool level[kLanes] = {};
  bool pin_level[kLanes + 1] = {};
  std::deque<std::pair<uint64_t, bool>> arrivals[kLanes];
  double sum_cos[kLanes] = {}, sum_sin[kLanes] = {};
  int transitions[kLanes] = {};
  double sample_phase[kLanes] = {};
  uint64_t last_clock = 0;
  bool clock_seen = false;
  std::deque<uint64_t> edges;
  uint64_t samples = 0;
  uint8_t ring[kLanes][kRing] = {};
  int delta[kLanes] = {};
  uint64_t next_word_start = 0;
  int verify_words = 0;
  int bad_run = 0;
  uint64_t locks = 0, losses = 0;

  void restart() {
    state = kMeasure;
    for (int l = 0; l < kLanes; l++) {
      sum_cos[l] = sum_sin[l] = 0;
      transitions[l] = 0;
      arrivals[l].clear();
    }
    edges.clear();
  }

  // Called after every evaluation with the pin values: data lanes 0-11, frame 12, clock 13.
  void observe(uint64_t now, const bool* pins) {
    for (int l = 0; l < kLanes; l++) {
      if (pins[l] == pin_level[l]) continue;
      pin_level[l] = pins[l];
      double arrival = double(now) + skew[l];
      if (state == kMeasure) {
        level[l] = pins[l];
        if (clock_seen) {
          double phase = std::fmod(arrival - double(last_clock), kBitPs);
          double angle = 2 * M_PI * phase / kBitPs;
          sum_cos[l] += std::cos(angle);
          sum_sin[l] += std::sin(angle);
          transitions[l]++;
        }
      } else {
        arrivals[l].push_back({uint64_t(std::llround(arrival)), pins[l]});
      }
    }
    if (pins[kLanes] != pin_level[kLanes]) {
      pin_level[kLanes] = pins[kLanes];
      last_clock = now;
      clock_seen = true;
      if (state == kMeasure) {
        bool ready = true;
        for (int l = 0; l < kLanes; l++)
          if (transitions[l] < 48) ready = false;
        if (ready) {
          for (int l = 0; l < kLanes; l++) {
            double phase = std::atan2(sum_sin[l], sum_cos[l]) / (2 * M_PI) * kBitPs;
            sample_phase[l] = std::fmod(phase + kBitPs / 2 + 2 * kBitPs, kBitPs);
          }
          state = kAlign;
          samples = 0;
        }
      } else {
        edges.push_back(last_clock);
      }
    }
    while (state != kMeasure && !edges.empty() && edges.front() + uint64_t(kBitPs) + 2 <= now) {
      uint64_t edge = edges.front();
      edges.pop_front();
      sample(edge);
    }
  }

  void sample(uint64_t edge) {
    for (int l = 0; l < kLanes; l++) {
      uint64_t at = edge + uint64_t(std::llround(sample_phase[l]));
      auto& queue = arrivals[l];
      while (!queue.empty() && queue.front().first <= at) {
        level[l] = queue.front().second;
        queue.pop_front();
      }
      ring[l][samples % kRing] = level[l];
    }
    samples++;
    if (state == kAlign) {
      if (samples >= 40) align();
    } else {
      assemble();
    }
  }

  uint16_t last16(int lane) const {
    uint16_t value = 0;
    for (int i = 0; i < 16; i++) value |= uint16_t(ring[lane][(samples - 16 + i) % kRing]) << i;
    return value;
  }

  // Offset o of a lane: sample n carries pattern bit (n + o) mod 16.
  bool find_offset(uint16_t window, int& kind, int& offset) const {
    int found = 0;
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 16; c++)
        if (window == rotate_bits(p ? kLockPattern : kTrainPattern, c)) {
          kind = p;
          offset = int((c - int((samples - 16) % 16) + 32) % 16);
          found++;
        }
    return found == 1;
  }

  void align() {
    int frame_kind, frame_offset;
    if (!find_offset(last16(kFrameLane), frame_kind, frame_offset)) return;
    for (int l = 0; l < kLanes; l++) {
      int kind, offset;
      if (!find_offset(last16(l), kind, offset) || kind != frame_kind) return;
      int d = ((frame_offset - offset) % 16 + 16) % 16;
      if (d >= 8) d -= 16;
      if (d < -3 || d > 3) return;
      delta[l] = d;
    }
    // first word start at or after samples - 12 whose pattern bit index is a multiple of four
    uint64_t n = samples - 12;
    while ((n + frame_offset) % 4 != 0) n++;
    next_word_start = n;
    if (debug) {
      std::printf("aligned at sample %llu: frame offset %d, deltas", (unsigned long long)samples, frame_offset);
      for (int l = 0; l < kLanes; l++) std::printf(" %d", delta[l]);
      std::printf(", phases");
      for (int l = 0; l < kLanes; l++) std::printf(" %.0f", sample_phase[l]);
      std::printf("\n");
    }
    state = kVerify;
    verify_words = 0;
    pattern_words = 0;
  }

  void assemble() {
    int reach = 0;
    for (int l = 0; l < kLanes; l++) reach = std::max(reach, delta[l]);
    while (next_word_start + 4 + reach <= samples) {
      uint8_t nibble[kLanes];
      for (int l = 0; l < kLanes; l++) {
        nibble[l] = 0;
        for (int b = 0; b < 4; b++)
          nibble[l] |= ring[l][(next_word_start + delta[l] + b) % kRing] << b;
      }
      next_word_start += 4;
      word(nibble);
      if (state == kMeasure) return;
    }
  }

  // Pattern words carry one nibble on every lane, the frame lane too. A nibble alone can belong to
  // either pattern, so the kind is taken from the last four pattern words.
  uint16_t pattern_window = 0;
  int pattern_words = 0;

  bool is_pattern_word(const uint8_t* nibble) const {
    for (int l = 0; l < kLanes; l++)
      if (nibble[l] != nibble[kFrameLane]) return false;
    return nibble[kFrameLane] != 0 && nibble[kFrameLane] != 15;
  }

  int pattern_kind_now() const {
    if (pattern_words < 4) return -1;
    for (int p = 0; p < 2; p++)
      for (int w = 0; w < 4; w++)
        if (pattern_window == rotate_bits(p ? kLockPattern : kTrainPattern, 4 * w)) return p;
    return -1;
  }

  bool debug = false;

  void word(const uint8_t* nibble) {
    bool pattern = is_pattern_word(nibble);
    if (pattern) {
      pattern_window = uint16_t((pattern_window >> 4) | (nibble[kFrameLane] << 12));
      pattern_words++;
    } else {
      pattern_words = 0;
    }
    int kind = pattern ? pattern_kind_now() : -1;
    if (debug && state == kVerify) {
      std::printf("verify word:");
      for (int l = 0; l < kLanes; l++) std::printf(" %x", nibble[l]);
      std::printf(" kind %d\n", kind);
    }
    if (state == kVerify) {
      if (!pattern || (pattern_words >= 4 && kind < 0)) {
        restart();
      } else if (kind >= 0 && ++verify_words == 16) {
        state = kLocked;
        locks++;
        bad_run = 0;
      }
      return;
    }
    if (on_lanes) on_lanes(nibble);
    uint8_t frame = nibble[kFrameLane];
    bool good = pattern || frame == 0 || frame == 15;
    if (on_pattern) on_pattern(kind);
    bad_run = good ? 0 : bad_run + 1;
    if (bad_run >= 8) {
      losses++;
      restart();
      return;
    }
    if (!pattern) {
      uint8_t bytes[6];
      for (int j = 0; j < 6; j++) bytes[j] = uint8_t(nibble[2 * j] | (nibble[2 * j + 1] << 4));
      on_word(bytes, frame);
    }
  }
};

}  // namespace tb
