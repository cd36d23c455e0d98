#include "Vhi_core.h"
#include "verilated.h"

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

// FRAME TYPES AND CODES
enum { T_DESC = 1, T_STATUS = 1, T_DATA = 2, T_CREDIT = 3, T_ACK = 4, T_CTRL = 5 };
enum { C_RESYNC = 1, C_LINK_RESET = 2, C_RESET_ACK = 3, C_RESYNC_ACK = 4 };
enum { E_OK = 0, E_BAD_LITLEN_CODE = 9, E_STREAM_FAILED = 32, E_LINK_ERROR = 33,
       E_RESET_ERROR = 34, E_BAD_DESCRIPTOR = 35 };

static const uint32_t FAIL_LIMIT = 0xDEAD;       // out_limit that makes the echo engine fail
static const uint32_t DOUBLE_LIMIT = 0x20000;    // out_limit that makes it send every beat twice
static const uint32_t EARLY_LIMIT = 0xEA51;      // out_limit that makes it fail before its input is in
static const uint64_t TIMEOUT = 2000000;
#ifndef TB_ENGINES
#define TB_ENGINES 4
#endif
static const int ENGINES = TB_ENGINES;
static const bool trace = getenv("TB_TRACE") != nullptr;

struct Frame {
  int type = 0;
  bool nak = false;
  bool ack_valid = false;
  int tag = 0;
  uint16_t seq = 0;
  uint16_t ack = 0;
  std::vector<uint8_t> payload;
};

static bool sequenced(int type) { return type == T_DESC || type == T_DATA; }
static bool before(uint16_t a, uint16_t b) { return (int16_t)(a - b) < 0; }

static uint32_t get32(const std::vector<uint8_t>& v, size_t at) {
  return v[at] | v[at + 1] << 8 | v[at + 2] << 16 | (uint32_t)v[at + 3] << 24;
}

// FAILURES
static std::string failure;
static void fail(const char* fmt, ...) __attribute__((format(printf, 1, 2)));
static void fail(const char* fmt, ...) {
  if (!failure.empty()) return;
  char text[512];
  va_list args;
  va_start(args, fmt);
  vsnprintf(text, sizeof text, fmt, args);
  va_end(args);
  failure = text;
}

// JOBS OF THE ASIC MODEL
struct Status {
  int error = -1, flags = 0, stream = 0, engine = 0;
  uint32_t bytes_in = 0, bytes_out = 0, check = 0;
};

struct Job {
  int tag = 0, stream = 0, wrapper = 0;
  bool start = false, end = false;
  uint32_t out_limit = 0;
  std::vector<uint8_t> data;
  std::vector<uint8_t> raw_desc;   // replaces the descriptor when set
  int frames_sent = 0, granted = 0;
  bool desc_queued = false;
  std::vector<uint8_t> out;
  std::vector<Status> statuses;
  bool ended_by_reset = false;     // ended by LINK_RESET on the ASIC side
  int dup_expected = 0;            // answers to a second descriptor on this open tag
  std::vector<Status> dup_statuses;
  int frames_total() const { return ((int)data.size() + 511) / 512; }
  bool done() const { return ended_by_reset || !statuses.empty(); }
};

// TESTBENCH STATE
struct Bench {
  Vhi_core* dut = nullptr;
  uint64_t cycle = 0;
  std::mt19937 rng{1};
  double rx_drop = 0.0, tx_drop = 0.0;
  int rx_stall = 0, tx_stall = 0;    // percent of cycles with no beat or no ready
  bool log_stall = false;
  uint32_t asic_buffer = 8;          // outbound DATA frames the ASIC model holds
  uint64_t data_first = 0, data_last = 0, data_bytes = 0;
  uint32_t core_data_sent = 0, credit_max = 0;   // since the last link reset
  bool check_credit = true;

  // inbound crossing
  std::deque<Frame> rx_queue;
  std::vector<uint64_t> rx_beats;
  std::vector<int> rx_beat_bytes;
  size_t rx_beat = 0;
  bool rx_active = false;
  bool crc_pulse = false;
  bool rx_lost_pulse = false;
  bool rx_up = true;

  // outbound crossing and retain buffer
  std::vector<uint8_t> tx_bytes;
  std::deque<Frame> retained;
  bool tx_up = true;
  bool tx_in_reset = false;
  bool tx_cut = false;             // frames leave the core but never reach the ASIC
  bool retain_lost_pulse = false;

  // ASIC model, its transmitter
  bool asic_up = false;
  bool asic_reset_wait = false;    // LINK_RESET sent, RESET_ACK awaited
  uint16_t a_next = 0;
  std::deque<Frame> a_retain;
  size_t a_sent = 0;
  uint64_t a_progress = 0;
  std::deque<Frame> a_control;

  // ASIC model, its receiver
  uint16_t a_expected = 0;
  uint16_t a_accepted = 0;         // the acknowledge, which a RESYNC does not move
  bool a_nak_sent = false;
  uint16_t a_ack_sent = 0;
  int a_accepts = 0;
  uint64_t a_ack_time = 0;
  bool a_ack_hold = false;         // acknowledges stay at a_ack_held
  bool a_ack_frames = true;        // ACK frames, besides the acknowledge in every header
  uint16_t a_ack_held = 0;
  uint32_t a_data_accepted = 0;
  uint32_t a_credit_sent = 0;
  uint64_t a_credit_time = 0;
  std::map<int, uint16_t> last_data_seq;
  std::map<int, uint16_t> ack_when_status;

  // context path of variant B: commands and write beats are taken at once,
  // and a read returns zeros, as the echo engine saves
  int ctx_reads_owed = 0;

  // jobs by tag
  std::map<int, Job> jobs;
  std::deque<int> desc_order;

  // observations
  int link_resets = 0, resyncs = 0;
  uint16_t resync_point = 0;
  int log_records = 0;
  std::vector<std::vector<uint8_t>> logs;
  int replays = 0;

  void reset_asic_link() {
    core_data_sent = 0;
    credit_max = 0;
    a_next = 0; a_retain.clear(); a_sent = 0; a_control.clear();
    a_expected = 0; a_accepted = 0; a_nak_sent = false; a_ack_sent = 0; a_accepts = 0;
    a_data_accepted = 0; a_credit_sent = 0; a_credit_time = 0; a_progress = cycle;
  }

  // FRAMES TO BEATS
  static std::vector<uint8_t> encode(const Frame& f) {
    std::vector<uint8_t> b(8);
    b[0] = (f.type & 15) | (f.nak ? 16 : 0) | (f.ack_valid ? 32 : 0);
    b[1] = f.tag;
    b[2] = f.seq & 255; b[3] = f.seq >> 8;
    b[4] = f.payload.size() & 255; b[5] = f.payload.size() >> 8;
    b[6] = f.ack & 255; b[7] = f.ack >> 8;
    b.insert(b.end(), f.payload.begin(), f.payload.end());
    return b;
  }

  void load_rx_frame() {
    Frame f = rx_queue.front();
    rx_queue.pop_front();
    std::vector<uint8_t> bytes = encode(f);
    rx_beats.clear();
    rx_beat_bytes.clear();
    for (size_t at = 0; at < bytes.size(); at += 8) {
      uint64_t word = 0;
      int n = std::min<size_t>(8, bytes.size() - at);
      if (at == 0) n = 8;
      for (int i = 0; i < n && at + i < bytes.size(); i++) word |= (uint64_t)bytes[at + i] << (8 * i);
      rx_beats.push_back(word);
      rx_beat_bytes.push_back(n);
    }
    rx_beat = 0;
    rx_active = true;
  }

  // ASIC TRANSMITTER
  Frame asic_frame(int type) {
    Frame f;
    f.type = type;
    f.ack_valid = true;
    f.ack = a_accepted;
    return f;
  }

  void asic_send_seq(Frame f) { a_retain.push_back(f); }

  void asic_transmit() {
    if (rx_queue.size() >= 2) return;
    Frame f;
    bool have = false;
    if (!a_control.empty()) {
      f = a_control.front();
      a_control.pop_front();
      have = true;
    } else if (asic_up && a_sent < a_retain.size()) {
      f = a_retain[a_sent++];
      f.seq = f.seq;
      have = true;
    }
    if (!have) return;
    f.ack_valid = asic_up;
    f.ack = a_ack_hold ? a_ack_held : f.nak ? a_expected : a_accepted;
    if (asic_up && !a_ack_hold) {
      a_ack_sent = a_accepted;
      a_accepts = 0;
      a_ack_time = cycle;
    }
    if (std::uniform_real_distribution<double>(0, 1)(rng) < rx_drop) {
      crc_pulse = true;
      return;
    }
    if (trace)
      printf("%8llu in  type %d tag %3d seq %5u len %3zu ack %u\n", (unsigned long long)cycle,
             f.type, f.tag, f.seq, f.payload.size(), f.ack);
    rx_queue.push_back(f);
  }

  void asic_new_seq(int type, int tag, const std::vector<uint8_t>& payload) {
    Frame f = asic_frame(type);
    f.tag = tag;
    f.seq = a_next++;
    f.payload = payload;
    asic_send_seq(f);
  }

  void asic_release(uint16_t ack) {
    while (!a_retain.empty() && before(a_retain.front().seq, ack)) {
      a_retain.pop_front();
      if (a_sent > 0) a_sent--;
      a_progress = cycle;
    }
  }

  void asic_jobs() {
    if (!asic_up) return;
    // descriptors in order, then data where the FPGA granted credit
    while (!desc_order.empty()) {
      Job& j = jobs[desc_order.front()];
      desc_order.pop_front();
      std::vector<uint8_t> d(16, 0);
      if (!j.raw_desc.empty()) {
        d = j.raw_desc;
      } else {
        d[0] = j.stream;
        d[1] = (j.start ? 1 : 0) | (j.end ? 2 : 0) | (j.wrapper << 2);
        uint32_t length = j.data.size();
        memcpy(&d[4], &length, 4);
        memcpy(&d[8], &j.out_limit, 4);
      }
      asic_new_seq(T_DESC, j.tag, d);
      j.desc_queued = true;
    }
    if (a_retain.size() - a_sent > 4) return;
    for (auto& [tag, j] : jobs) {
      if (!j.desc_queued || j.done()) continue;
      if (j.frames_sent < j.granted && j.frames_sent < j.frames_total()) {
        size_t at = (size_t)j.frames_sent * 512;
        size_t n = std::min<size_t>(512, j.data.size() - at);
        asic_new_seq(T_DATA, tag, std::vector<uint8_t>(j.data.begin() + at, j.data.begin() + at + n));
        j.frames_sent++;
        return;
      }
    }
  }

  void asic_timers() {
    if (!a_retain.empty() && a_sent == a_retain.size() && cycle - a_progress > 3000) {
      a_sent = 0;
      a_progress = cycle;
    }
    if (!asic_up) return;
    if (a_accepted != a_ack_sent && (a_accepts >= 2 || cycle - a_ack_time > 100) &&
        a_control.empty() && !a_ack_hold && a_ack_frames)
      a_control.push_back(asic_frame(T_ACK));
    uint32_t grant = a_data_accepted + asic_buffer;
    if (grant - a_credit_sent >= 4 || (cycle - a_credit_time > 4000 && grant != a_credit_sent) ||
        a_credit_time == 0 || cycle - a_credit_time > 20000) {
      Frame f = asic_frame(T_CREDIT);
      f.payload = {(uint8_t)grant, (uint8_t)(grant >> 8), (uint8_t)(grant >> 16), (uint8_t)(grant >> 24)};
      a_control.push_back(f);
      a_credit_sent = grant;
      a_credit_time = cycle;
      credit_max = std::max(credit_max, grant);
    }
  }

  // ASIC RECEIVER
  void asic_receive(const Frame& f) {
    if (f.type == T_CTRL) {
      int op = f.payload.at(0);
      if (op == C_LINK_RESET) {
        link_resets++;
        naks.clear();
        if (f.payload.at(1) != 1) fail("LINK_RESET reason %d", f.payload.at(1));
        for (auto& [tag, j] : jobs)
          if (j.desc_queued && !j.done()) j.ended_by_reset = true;
        reset_asic_link();
        asic_up = true;
        Frame a = asic_frame(T_CTRL);
        a.ack_valid = false;
        a.payload = {C_RESET_ACK, 0, f.payload.at(2), 0};
        a_control.push_back(a);
      } else if (op == C_RESET_ACK) {
        if (!asic_reset_wait) fail("RESET_ACK without a LINK_RESET");
        asic_reset_wait = false;
        asic_up = true;
      } else if (op == C_RESYNC) {
        resyncs++;
        resync_point = f.payload.at(2) | f.payload.at(3) << 8;
        a_expected = resync_point;
        a_nak_sent = false;
        Frame a = asic_frame(T_CTRL);
        a.payload = {C_RESYNC_ACK, 0, f.payload.at(2), f.payload.at(3)};
        a_control.push_back(a);
      }
      return;
    }
    if (!asic_up) return;
    if (f.ack_valid) asic_release(f.ack);
    if (f.nak) {
      a_sent = 0;
      a_progress = cycle;
    }
    if (f.type == T_DATA || f.type == T_STATUS) {
      if (f.seq != a_expected) {
        if (!a_nak_sent) {
          Frame n = asic_frame(T_ACK);
          n.nak = true;
          a_control.push_front(n);
          a_nak_sent = true;
        }
        return;
      }
      a_expected++;
      a_accepted = a_expected;
      a_nak_sent = false;
      a_accepts++;
      auto it = jobs.find(f.tag);
      if (it == jobs.end()) {
        fail("frame type %d for unknown tag %d", f.type, f.tag);
        return;
      }
      Job& j = it->second;
      if (f.type == T_DATA) {
        a_data_accepted++;
        if (!j.statuses.empty() && j.statuses.front().error == E_OK)
          fail("tag %d: DATA after an OK status", f.tag);
        j.out.insert(j.out.end(), f.payload.begin(), f.payload.end());
        last_data_seq[f.tag] = f.seq;
      } else {
        if (f.payload.size() != 24) fail("tag %d: STATUS of %zu bytes", f.tag, f.payload.size());
        Status s;
        s.error = f.payload[0];
        s.flags = f.payload[1];
        s.stream = f.payload[2];
        s.engine = f.payload[3];
        s.bytes_in = get32(f.payload, 4);
        s.bytes_out = get32(f.payload, 8);
        s.check = get32(f.payload, 12);
        if (last_data_seq.count(f.tag) && !before(last_data_seq[f.tag], a_ack_sent) &&
            s.error == E_OK)
          fail("tag %d: STATUS before its DATA frame %u was acknowledged", f.tag,
               last_data_seq[f.tag]);
        if (j.dup_expected && s.error == E_BAD_DESCRIPTOR) {
          j.dup_expected--;
          j.dup_statuses.push_back(s);
        } else {
          j.statuses.push_back(s);
        }
      }
    } else if (f.type == T_CREDIT) {
      if (f.payload.empty() || f.payload.size() % 4 || f.payload.size() > 64)
        fail("CREDIT of %zu bytes", f.payload.size());
      for (size_t at = 0; at + 4 <= f.payload.size(); at += 4) {
        int tag = f.payload[at];
        int count = f.payload[at + 2] | f.payload[at + 3] << 8;
        auto it = jobs.find(tag);
        if (it == jobs.end()) { fail("CREDIT for unknown tag %d", tag); continue; }
        if (count > it->second.granted) it->second.granted = count;
      }
    }
  }

  // SHELL, OUTBOUND SIDE
  int seq_drops = 0;
  std::map<uint16_t, int> naks;

  void deliver(const Frame& f) {
    if (f.nak && ++naks[f.ack] > 1) fail("second nak for expected number %u", f.ack);
    if (trace)
      printf("%8llu out type %d tag %3d seq %5u len %3zu ack %s%u%s\n", (unsigned long long)cycle,
             f.type, f.tag, f.seq, f.payload.size(), f.ack_valid ? "" : "-", f.ack,
             f.nak ? " nak" : "");
    if (tx_cut || std::uniform_real_distribution<double>(0, 1)(rng) < tx_drop) {
      if (f.type == T_DATA || f.type == T_STATUS) seq_drops++;
      return;
    }
    asic_receive(f);
  }

  void tx_frame_done() {
    std::vector<uint8_t>& b = tx_bytes;
    if (b.size() < 8) { fail("outbound frame of %zu bytes", b.size()); b.clear(); return; }
    Frame f;
    f.type = b[0] & 15;
    f.nak = b[0] & 16;
    f.ack_valid = b[0] & 32;
    f.tag = b[1];
    f.seq = b[2] | b[3] << 8;
    int length = b[4] | b[5] << 8;
    f.ack = b[6] | b[7] << 8;
    f.payload.assign(b.begin() + 8, b.end());
    b.clear();
    if ((int)f.payload.size() != length)
      fail("outbound frame type %d: length %d, payload %zu", f.type, length, f.payload.size());
    if (f.type == T_DATA) {
      if (asic_up && !asic_reset_wait && ++core_data_sent > credit_max && check_credit)
        fail("DATA frame %u beyond the outbound credit of %u", core_data_sent, credit_max);
      if (data_first == 0) data_first = cycle;
      data_last = cycle;
      data_bytes += f.payload.size();
    }
    if (f.type == T_DATA || f.type == T_STATUS) retained.push_back(f);
    deliver(f);
  }

  // CYCLE
  void step() {
    Vhi_core* d = dut;
    bool rx_offer = rx_active && (int)(rng() % 100) >= rx_stall;
    d->rxf_valid = rx_offer;
    if (rx_active) {
      d->rxf_data = rx_beats[rx_beat];
      d->rxf_first = rx_beat == 0;
      d->rxf_last = rx_beat + 1 == rx_beats.size();
      d->rxf_bytes = rx_beat_bytes[rx_beat];
    }
    d->rx_up = rx_up;
    d->rx_lost = rx_lost_pulse;
    d->rx_crc_error = crc_pulse;
    d->txf_ready = !tx_in_reset && !retain_lost_pulse && (int)(rng() % 100) >= tx_stall;
    d->tx_up = tx_up;
    d->tx_retain_lost = retain_lost_pulse;
    d->log_ready = !log_stall || rng() % 4 == 0;
    d->ctx_cmd_ready = 1;
    d->ctx_wr_ready = 1;
    d->ctx_rd_valid = ctx_reads_owed > 0;
    d->ctx_rd_data = 0;
    rx_lost_pulse = crc_pulse = retain_lost_pulse = false;

    d->core_clk = 0;
    d->eval();
    bool rx_take = d->rxf_valid && d->rxf_ready;
    bool tx_take = d->txf_valid && d->txf_ready;
    bool log_take = d->log_valid && d->log_ready;
    if (d->ctx_cmd_valid && !d->ctx_cmd_write) ctx_reads_owed += d->ctx_cmd_beats;
    if (d->ctx_rd_valid && d->ctx_rd_ready) ctx_reads_owed--;
    bool replay = d->tx_replay_valid;
    uint16_t replay_seq = d->tx_replay_seq;
    uint16_t release_seq = d->tx_release_seq;
    std::vector<uint8_t> beat;
    bool beat_last = d->txf_last, beat_first = d->txf_first;
    if (tx_take) {
      int n = d->txf_bytes;
      if (n < 1 || n > 16) fail("txf_bytes %d", n);
      for (int i = 0; i < n && i < 16; i++)
        beat.push_back((d->txf_data[i / 4] >> (8 * (i % 4))) & 255);
    }
    if (log_take) {
      std::vector<uint8_t> r(32);
      for (int i = 0; i < 32; i++) r[i] = (d->log_data[i / 4] >> (8 * (i % 4))) & 255;
      logs.push_back(r);
    }
    d->core_clk = 1;
    d->eval();
    cycle++;

    if (rx_take) {
      if (++rx_beat == rx_beats.size()) rx_active = false;
    }
    if (!rx_active && !rx_queue.empty()) load_rx_frame();
    if (tx_take) {
      if (beat_first && !tx_bytes.empty()) fail("outbound frame without its last beat");
      tx_bytes.insert(tx_bytes.end(), beat.begin(), beat.end());
      if (beat_last) tx_frame_done();
    }
    while (!retained.empty() && before(retained.front().seq, release_seq)) retained.pop_front();
    if (replay) {
      replays++;
      for (const Frame& f : retained)
        if (!before(f.seq, replay_seq)) deliver(f);
    }
    asic_timers();
    asic_jobs();
    asic_transmit();
  }

  void run(uint64_t cycles) { for (uint64_t i = 0; i < cycles && failure.empty(); i++) step(); }

  bool run_until(std::function<bool()> done, uint64_t limit = TIMEOUT) {
    uint64_t end = cycle + limit;
    while (!done() && failure.empty()) {
      if (cycle >= end) { fail("time-out at cycle %llu", (unsigned long long)cycle); return false; }
      step();
    }
    return failure.empty();
  }

  // REGISTER ACCESS
  uint32_t read_reg(uint16_t addr) {
    dut->reg_req = 1;
    dut->reg_write = 0;
    dut->reg_addr = addr;
    step();
    dut->reg_req = 0;
    for (int i = 0; i < 20; i++) {
      if (dut->reg_ack) { uint32_t v = dut->reg_rdata; step(); return v; }
      step();
    }
    fail("no answer to a read of 0x%04x", addr);
    return 0;
  }

  // JOBS
  Job& add_job(int tag, int stream, bool start, bool end, size_t length, uint32_t out_limit = 0) {
    Job j;
    j.tag = tag;
    j.stream = stream;
    j.start = start;
    j.end = end;
    j.out_limit = out_limit;
    j.data.resize(length);
    for (auto& byte : j.data) byte = rng() & 255;
    jobs[tag] = j;
    desc_order.push_back(tag);
    return jobs[tag];
  }

  bool all_done() {
    for (auto& [tag, j] : jobs) if (!j.done()) return false;
    return true;
  }

  void check_echo(const Job& j) {
    const Status& s = j.statuses.front();
    std::vector<uint8_t> expected = j.data;
    if (j.out_limit == DOUBLE_LIMIT) {
      // input beats are 8 bytes from the start of each 512-byte frame
      expected.clear();
      for (size_t at = 0; at < j.data.size(); at += 8) {
        size_t n = std::min<size_t>(8, j.data.size() - at);
        for (int copy = 0; copy < 2; copy++)
          expected.insert(expected.end(), j.data.begin() + at, j.data.begin() + at + n);
      }
    }
    uint32_t sum = 0;
    for (uint8_t byte : expected) sum += byte;
    if (j.out != expected) {
      size_t at = 0;
      while (at < j.out.size() && at < expected.size() && j.out[at] == expected[at]) at++;
      fail("tag %d: output of %zu bytes differs from its input of %zu at byte %zu", j.tag,
           j.out.size(), j.data.size(), at);
    }
    if (s.bytes_in != j.data.size() || s.bytes_out != expected.size() || s.check != sum)
      fail("tag %d: status bytes %u/%u check %08x, expected %zu/%zu %08x", j.tag, s.bytes_in,
           s.bytes_out, s.check, j.data.size(), expected.size(), sum);
    if (s.stream != j.stream) fail("tag %d: status stream %d", j.tag, s.stream);
  }

  void expect(int tag, int error) {
    Job& j = jobs[tag];
    if (j.statuses.empty()) { fail("tag %d: no status", tag); return; }
    for (const Status& s : j.statuses)
      if (s.error != j.statuses.front().error)
        fail("tag %d: two different statuses (%d, %d)", tag, j.statuses.front().error, s.error);
    if (j.statuses.front().error != error)
      fail("tag %d: error %d, expected %d", tag, j.statuses.front().error, error);
    else if (error == E_OK)
      check_echo(j);
  }
};

// SETUP
static Bench* start_bench(int seed) {
  Bench* b = new Bench;
  b->rng.seed(seed);
  b->dut = new Vhi_core;
  Vhi_core* d = b->dut;
  d->core_rst = 1;
  d->reg_req = 0;
  d->ctx_cmd_ready = 0; d->ctx_wr_ready = 0; d->ctx_rd_valid = 0; d->ctx_lost = 0;
  for (int i = 0; i < 8; i++) b->step();
  d->core_rst = 0;
  return b;
}

static bool wait_link(Bench& b) {
  return b.run_until([&] { return b.asic_up; }, 20000);
}

// SCENARIOS
static void scenario_basic(Bench& b) {
  if (!wait_link(b)) return;
  uint32_t reg_first = b.read_reg(0x0400);
  if (reg_first != 0) fail("JOBS_DONE %u after reset", reg_first);
  const size_t lengths[] = {1, 7, 8, 513, 1000, 4096, 6000, 20000, 515, 2};
  int tag = 10;
  size_t total = 0;
  for (int stream = 0; stream < 4; stream++) {
    for (int k = 0; k < 3; k++) {
      size_t length = lengths[(stream * 3 + k) % 10];
      b.add_job(tag++, 40 + stream, k == 0, k == 2, length);
      total += length;
    }
  }
  b.run_until([&] { return b.all_done(); });
  for (auto& [t, j] : b.jobs) b.expect(t, E_OK);
  b.run(3000);
  if (b.read_reg(0x0400) != 12) fail("JOBS_DONE %u", b.read_reg(0x0400));
  if (b.read_reg(0x0404) != 0) fail("JOBS_FAILED");
  if (b.read_reg(0x0408) != 0) fail("OPEN_JOBS %u at the end", b.read_reg(0x0408));
  uint32_t in = 0, out = 0;
  for (int e = 0; e < 4; e++) {
    in += b.read_reg(0x0440 + 16 * e);
    out += b.read_reg(0x0444 + 16 * e);
  }
  if (in != total || out != total) fail("ENGINE_BYTES in %u out %u, expected %zu", in, out, total);
  if (b.read_reg(0x0600) != 0) fail("unlisted register reads non-zero");
  if (b.logs.size() != 12) fail("%zu log records", b.logs.size());
  for (auto& r : b.logs) {
    Job& j = b.jobs[r[0]];
    uint32_t length = get32(r, 8);
    if (r[1] != j.stream || length != j.data.size() || r[4] != 0 || get32(r, 20) != j.data.size())
      fail("log record of tag %d does not match", r[0]);
  }
  if (b.dut->irq) fail("irq without a job error");
}

static void scenario_stalls(Bench& b) {
  b.rx_stall = 30;
  b.tx_stall = 40;
  b.log_stall = true;
  if (!wait_link(b)) return;
  int tag = 1;
  for (int round = 0; round < 3; round++)
    for (int stream = 0; stream < 4; stream++)
      b.add_job(tag++, stream, round == 0, round == 2, 300 + (b.rng() % 9000));
  b.run_until([&] { return b.all_done(); });
  for (auto& [t, j] : b.jobs) b.expect(t, E_OK);
}

static void scenario_descriptors(Bench& b) {
  if (!wait_link(b)) return;
  b.add_job(1, 5, true, false, 30000);                    // long job, keeps tag 1 open
  b.add_job(2, 6, false, false, 100);                     // no start on an unbound stream
  Job& zero = b.add_job(3, 7, true, true, 0);             // zero length
  (void)zero;
  Job& reserved = b.add_job(4, 7, true, true, 64);
  reserved.raw_desc = {7, 1 | 2 | 16, 0, 0, 64, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
  Job& wrapper = b.add_job(5, 7, true, true, 64);
  wrapper.raw_desc = {7, 1 | 2 | 12, 0, 0, 64, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
  b.add_job(6, 8, true, true, 700, FAIL_LIMIT);           // the engine reports an error
  b.run(3000);
  // a second descriptor on the open tag 1
  b.desc_order.push_back(1);
  b.jobs[1].dup_expected = 1;
  b.jobs[1].raw_desc = {9, 1, 0, 0, 16, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
  b.run(200);
  b.jobs[1].raw_desc.clear();
  b.run_until([&] { return b.jobs[2].done() && b.jobs[3].done() && b.jobs[4].done() &&
                           b.jobs[5].done() && b.jobs[6].done() &&
                           !b.jobs[1].dup_statuses.empty(); });
  b.expect(2, E_STREAM_FAILED);
  b.expect(3, E_BAD_DESCRIPTOR);
  b.expect(4, E_BAD_DESCRIPTOR);
  b.expect(5, E_BAD_DESCRIPTOR);
  b.expect(6, E_BAD_LITLEN_CODE);
  if (!failure.empty()) return;
  if (b.jobs[2].statuses.front().engine != 255) fail("STREAM_FAILED with engine %d",
                                                     b.jobs[2].statuses.front().engine);
  Status dup = b.jobs[1].dup_statuses.front();
  if (dup.stream != 9 || dup.engine != 255) fail("duplicate tag answered for stream %d engine %d",
                                                 dup.stream, dup.engine);
  if (b.jobs[1].done()) fail("the open job on tag 1 ended with the duplicate");
  b.run_until([&] { return !b.jobs[1].statuses.empty(); });
  b.expect(1, E_OK);
  if (!b.dut->irq) fail("no irq after a job error");
  uint32_t failed = b.read_reg(0x0404);
  if (failed != 6) fail("JOBS_FAILED %u, expected 6 with the duplicate's answer", failed);
  b.run(10);
  if (b.dut->irq) fail("irq still up after JOBS_FAILED was read");
}

// The host sends no more of a job's data once it has the status, so a job
// that fails before its input is in must not hold its engine. The next job
// has start on the same stream, which is still bound.
static void scenario_early_status(Bench& b) {
  if (!wait_link(b)) return;
  int tag = 1;
  for (int round = 0; round < 2; round++) {
    for (int s = 0; s < ENGINES; s++) {
      b.add_job(tag++, s, true, false, 1500 + 2000 * s, EARLY_LIMIT);
      b.add_job(tag++, s, true, true, 2500);
    }
    b.run_until([&] { return b.all_done(); });
  }
  for (int t = 1; t < tag; t += 2) {
    b.expect(t, E_BAD_LITLEN_CODE);
    b.expect(t + 1, E_OK);
    if (!failure.empty()) return;
    if (b.jobs[t].statuses.front().engine != b.jobs[t + 1].statuses.front().engine)
      fail("tag %d ran on engine %d after the failed job on engine %d", t + 1,
           b.jobs[t + 1].statuses.front().engine, b.jobs[t].statuses.front().engine);
  }
}

static void scenario_binding(Bench& b) {
  if (!wait_link(b)) return;
  // every engine takes a stream, one more stream waits for an engine
  for (int s = 0; s < ENGINES; s++) b.add_job(10 + s, s, true, false, 6000);
  b.add_job(20, 8, true, true, 3000);
  b.run(2000);
  // later jobs of the bound streams must not wait behind stream 8
  for (int s = 0; s < ENGINES; s++) b.add_job(30 + s, s, false, false, 2000);
  b.run_until([&] {
    for (int s = 0; s < ENGINES; s++) if (!b.jobs[30 + s].done()) return false;
    return true;
  });
  // variant B gives an idle engine's stream to the waiting one and saves it first
  if (ENGINES == 4 && b.jobs[20].done()) fail("stream 8 ran without a free engine");
  for (int s = 0; s < ENGINES; s++) b.add_job(40 + s, s, false, true, 1000);
  b.run_until([&] { return b.all_done(); });
  for (auto& [t, j] : b.jobs) b.expect(t, E_OK);
  if (ENGINES == 3 && b.read_reg(0x0500) == 0) fail("stream 8 ran without a save");
  if (!b.jobs[20].statuses.empty() && b.jobs[20].statuses.front().engine >= ENGINES)
    fail("stream 8 on engine %d", b.jobs[20].statuses.front().engine);
}

static void scenario_loss(Bench& b) {
  if (!wait_link(b)) return;
  b.rx_drop = 0.04;
  b.tx_drop = 0.04;
  int tag = 1;
  for (int round = 0; round < 6; round++)
    for (int stream = 0; stream < 4; stream++)
      b.add_job(tag++, stream, round == 0, round == 5, 200 + (b.rng() % 7000));
  b.run_until([&] { return b.all_done(); }, 6000000);
  for (auto& [t, j] : b.jobs) b.expect(t, E_OK);
  if (b.seq_drops == 0 || b.replays == 0)
    fail("%d sequenced frames dropped, %d replays requested", b.seq_drops, b.replays);
}

static void scenario_rx_lost(Bench& b) {
  if (!wait_link(b)) return;
  b.add_job(1, 1, true, false, 40000);     // input open at the loss
  b.add_job(2, 1, false, false, 3000);     // waiting at the loss
  b.add_job(3, 2, true, true, 2000);       // complete before the loss
  b.run_until([&] { return b.jobs[3].done() && b.jobs[1].out.size() > 4000; });
  // rx reset: the crossing and the frame in flight are lost
  b.rx_queue.clear();
  b.rx_active = false;
  b.rx_lost_pulse = true;
  b.rx_up = false;
  b.run(300);
  b.rx_up = true;
  b.run_until([&] { return b.jobs[1].done() && b.jobs[2].done(); });
  b.expect(1, E_LINK_ERROR);
  b.expect(2, E_LINK_ERROR);
  b.expect(3, E_OK);
  b.add_job(4, 1, false, true, 500);       // the stream failed
  b.add_job(5, 1, true, true, 900);        // a new stream on it
  b.add_job(6, 3, true, true, 5000);
  b.run_until([&] { return b.all_done(); });
  b.expect(4, E_STREAM_FAILED);
  b.expect(5, E_OK);
  b.expect(6, E_OK);
}

// Jobs waiting for an engine while every engine holds a stream end with
// LINK_ERROR at a loss, without an engine coming free.
static void scenario_rx_lost_waiting(Bench& b) {
  if (!wait_link(b)) return;
  for (int s = 0; s < ENGINES; s++) b.add_job(1 + s, s, true, false, 600);
  b.run_until([&] {
    for (int s = 0; s < ENGINES; s++) if (!b.jobs[1 + s].done()) return false;
    return true;
  });
  b.add_job(20, 9, true, false, 900);
  b.add_job(21, 9, false, false, 900);
  b.add_job(22, 10, true, true, 900);
  b.run(3000);
  if (ENGINES == 4 && (b.jobs[20].done() || b.jobs[22].done())) fail("a stream ran without a free engine");
  b.rx_queue.clear();
  b.rx_active = false;
  b.rx_lost_pulse = true;
  b.rx_up = false;
  b.run(300);
  b.rx_up = true;
  b.run_until([&] { return b.jobs[20].done() && b.jobs[21].done() && b.jobs[22].done(); }, 20000);
  // in variant B the streams may have run on engines given up by idle streams
  for (int t = 20; t <= 22; t++) {
    int error = b.jobs[t].statuses.empty() ? -1 : b.jobs[t].statuses.front().error;
    if (ENGINES == 4 || error != E_OK) b.expect(t, E_LINK_ERROR);
  }
  b.add_job(30, 0, false, true, 500);
  b.run_until([&] { return b.jobs[30].done(); });
  b.expect(30, E_OK);
}

static void scenario_tx_reset(Bench& b) {
  if (!wait_link(b)) return;
  b.check_credit = false;   // the void frames' credit is used again
  for (int s = 0; s < 4; s++) b.add_job(1 + s, s, true, true, 30000);
  b.add_job(9, 5, true, true, 100);
  b.run_until([&] { return b.jobs[9].done() && b.jobs[1].out.size() > 8000; });
  b.a_ack_hold = true;
  b.a_ack_held = b.a_ack_sent;
  b.tx_cut = true;
  b.run(400);
  // tx reset: the retain buffer and the frames still in the serializer are lost, so
  // RESYNC_ACK names their DATA frames as void
  b.tx_in_reset = true;
  b.tx_up = false;
  b.retained.clear();
  b.tx_bytes.clear();
  b.run(200);
  b.tx_in_reset = false;
  b.tx_cut = false;
  b.a_ack_hold = false;
  b.retain_lost_pulse = true;
  b.run(300);
  b.tx_up = true;
  b.run_until([&] { return b.all_done(); }, 4000000);
  if (b.resyncs == 0) fail("no RESYNC after the tx reset");
  b.expect(9, E_OK);
  int reset_errors = 0;
  for (int s = 0; s < 4; s++) {
    Job& j = b.jobs[1 + s];
    int error = j.statuses.empty() ? -1 : j.statuses.front().error;
    if (error == E_RESET_ERROR) reset_errors++;
    else b.expect(1 + s, E_OK);
  }
  if (reset_errors == 0) fail("no job ended with RESET_ERROR");
  b.add_job(20, 7, true, true, 3000);
  b.run_until([&] { return b.all_done(); });
  b.expect(20, E_OK);
}

static void scenario_core_reset(Bench& b) {
  if (!wait_link(b)) return;
  for (int s = 0; s < 4; s++) b.add_job(1 + s, s, true, true, 20000);
  b.run_until([&] { return b.jobs[1].out.size() > 4000; });
  // core reset: both crossings are cleared with it
  b.dut->core_rst = 1;
  b.rx_queue.clear();
  b.rx_active = false;
  b.retained.clear();
  b.tx_bytes.clear();
  b.asic_up = false;
  b.run(6);
  b.dut->core_rst = 0;
  // a register access in the first cycle after the reset
  uint32_t done = b.read_reg(0x0400);
  if (done != 0) fail("JOBS_DONE %u after a core reset", done);
  int before_resets = b.link_resets;
  b.run_until([&] { return b.link_resets > before_resets && b.asic_up; }, 50000);
  for (int s = 0; s < 4; s++)
    if (!b.jobs[1 + s].done()) fail("tag %d not ended by the link reset", 1 + s);
  b.run(500);
  b.add_job(30, 2, true, true, 5000);
  b.add_job(31, 9, true, true, 700);
  b.run_until([&] { return b.all_done(); });
  b.expect(30, E_OK);
  b.expect(31, E_OK);
}

static void scenario_rate(Bench& b) {
  if (!wait_link(b)) return;
  b.asic_buffer = 64;
  for (int s = 0; s < ENGINES; s++) b.add_job(1 + s, s, true, true, 64 * 1024, DOUBLE_LIMIT);
  b.run_until([&] { return b.all_done(); });
  for (auto& [t, j] : b.jobs) b.expect(t, E_OK);
  double rate = (double)b.data_bytes / (double)(b.data_last - b.data_first);
  printf("output %.2f bytes a cycle, %.0f MB/s at 90 MHz\n", rate, rate * 90.0);
  if (rate < 8.0) fail("output rate %.2f bytes a cycle, below 720 MB/s at 90 MHz", rate);
}

// A tag is used again as soon as its status arrives, so the descriptor's
// header carries the acknowledge that frees the tag.
static void scenario_reuse(Bench& b) {
  if (!wait_link(b)) return;
  b.a_ack_frames = false;
  for (int round = 0; round < 12 && failure.empty(); round++) {
    for (int tag = 3; tag < 5; tag++) {
      b.jobs.erase(tag);
      b.add_job(tag, tag, true, true, 100 + 300 * round);
    }
    b.run_until([&] { return b.jobs[3].done() && b.jobs[4].done(); });
    b.expect(3, E_OK);
    b.expect(4, E_OK);
  }
}

static void scenario_peer_reset(Bench& b) {
  if (!wait_link(b)) return;
  for (int s = 0; s < ENGINES; s++) b.add_job(1 + s, s, true, true, 20000);
  b.run_until([&] { return b.jobs[1].out.size() > 6000; });
  // the ASIC resets its end of the link: every open job ends on its side
  for (auto& [tag, j] : b.jobs)
    if (!j.done()) j.ended_by_reset = true;
  b.reset_asic_link();
  b.asic_up = false;
  b.asic_reset_wait = true;
  b.naks.clear();
  Frame f;
  f.type = T_CTRL;
  f.payload = {C_LINK_RESET, 2, 0, 0};
  b.a_control.push_back(f);
  b.run_until([&] { return b.asic_up; }, 20000);
  b.add_job(30, 2, true, true, 5000);
  b.add_job(31, 9, true, true, 700);
  b.add_job(32, 0, false, true, 300);
  b.run_until([&] { return b.all_done(); });
  b.expect(30, E_OK);
  b.expect(31, E_OK);
  b.expect(32, E_STREAM_FAILED);
  b.run(3000);
  if (b.read_reg(0x0408) != 0) fail("OPEN_JOBS %u after the jobs ended", b.read_reg(0x0408));
}

// MAIN
int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::map<std::string, std::function<void(Bench&)>> scenarios = {
    {"basic", scenario_basic},       {"stalls", scenario_stalls},
    {"descriptors", scenario_descriptors}, {"binding", scenario_binding},
    {"loss", scenario_loss},         {"rx_lost", scenario_rx_lost},
    {"tx_reset", scenario_tx_reset}, {"core_reset", scenario_core_reset},
    {"rate", scenario_rate},         {"peer_reset", scenario_peer_reset},
    {"reuse", scenario_reuse},       {"rx_lost_waiting", scenario_rx_lost_waiting},
    {"early_status", scenario_early_status},
  };
  std::vector<std::string> names;
  for (int i = 1; i < argc; i++)
    if (argv[i][0] != '+') names.push_back(argv[i]);
  if (names.empty())
    for (auto& [name, fn] : scenarios) names.push_back(name);
  int failed = 0;
  for (const std::string& name : names) {
    if (!scenarios.count(name)) {
      printf("FAIL %s: no such scenario\n", name.c_str());
      failed++;
      continue;
    }
    failure.clear();
    Bench* b = start_bench(7);
    scenarios[name](*b);
    if (failure.empty()) printf("PASS %s (%llu cycles)\n", name.c_str(), (unsigned long long)b->cycle);
    else { printf("FAIL %s: %s\n", name.c_str(), failure.c_str()); failed++; }
    b->dut->final();
    delete b->dut;
    delete b;
  }
  printf("%zu scenarios, %d failed\n", names.size(), failed);
  return failed ? 1 : 0;
}
