#include "asic_link.h"

#include <algorithm>

#include "asic_phy.h"

namespace tb {

namespace {

constexpr uint64_t kUs = 1000000;  // ps
constexpr size_t kRetainFrames = 64;
constexpr uint64_t kReplayTimeout = 20 * kUs;
constexpr uint64_t kAckTime = 4 * kUs;
constexpr uint64_t kAckBytes = 2048;
constexpr uint64_t kCreditRepeat = 30 * kUs;
constexpr uint64_t kLockedHold = 250000;  // ps, eight locked periods after a training of its own

uint32_t le32(const uint8_t* p) { return p[0] | p[1] << 8 | p[2] << 16 | uint32_t(p[3]) << 24; }
uint16_t le16(const uint8_t* p) { return uint16_t(p[0] | p[1] << 8); }
void put32(uint8_t* p, uint32_t v) {
  for (int i = 0; i < 4; i++) p[i] = uint8_t(v >> (8 * i));
}

}  // namespace

uint32_t crc32(const uint8_t* data, size_t size, uint32_t crc) {
  crc = ~crc;
  for (size_t i = 0; i < size; i++) {
    crc ^= data[i];
    for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0);
  }
  return ~crc;
}

std::vector<uint8_t> Frame::bytes() const {
  std::vector<uint8_t> out(8);
  out[0] = uint8_t(type | (nak ? 0x10 : 0) | (ack_valid ? 0x20 : 0));
  out[1] = tag;
  out[2] = uint8_t(seq);
  out[3] = uint8_t(seq >> 8);
  out[4] = uint8_t(payload.size());
  out[5] = uint8_t(payload.size() >> 8);
  out[6] = uint8_t(ack);
  out[7] = uint8_t(ack >> 8);
  out.insert(out.end(), payload.begin(), payload.end());
  uint32_t crc = crc32(out.data(), out.size());
  for (int i = 0; i < 4; i++) out.push_back(uint8_t(crc >> (8 * i)));
  return out;
}

bool AsicLink::corrupt_sent(const Frame& frame) {
  uint8_t type = frame.type;
  if (drop_sent && drop_sent(frame)) return true;
  if (corrupt_in_first[type] > 0) {
    corrupt_in_first[type]--;
    return true;
  }
  return chance(corrupt_in[type]);
}

bool AsicLink::chance(double p) {
  return p > 0 && std::uniform_real_distribution<double>(0, 1)(*random) < p;
}

Frame AsicLink::make_frame(uint8_t type, uint8_t tag) {
  Frame frame;
  frame.type = type;
  frame.tag = tag;
  frame.ack_valid = link_ready;
  frame.ack = rx_accepted_;
  return frame;
}

// TRANSMIT
void AsicLink::start_frame(const Frame& frame, bool corrupt) {
  wire_ = frame.bytes();
  size_t coded = wire_.size();
  while (wire_.size() % 3) wire_.push_back(0);
  wire_at_ = 0;
  stats.frames_out++;
  if (frame.ack_valid) {
    ack_carried_ = frame.ack;
    ack_bytes_ = 0;
    if (!corrupt) ack_delivered_ = frame.ack;
  }
  if (frame.nak && !corrupt) {
    nak_due_ = false;
    nak_done_ = true;
    nak_for_ = frame.ack;
    stats.naks_sent++;
  }
  if (corrupt) {
    size_t bit = (*random)() % (coded * 8);
    wire_[bit / 8] ^= uint8_t(1 << (bit % 8));
    stats.corrupt_sent[frame.type]++;
  }
  if (record) history.push_back({now, false, corrupt, frame});
  if (trace)
    std::printf("%.3f us asic sends type %d tag %d seq %d len %zu ack %d%s%s\n", now / 1e6, frame.type,
                frame.tag, frame.seq, frame.payload.size(), frame.ack, frame.nak ? " nak" : "",
                corrupt ? " corrupted" : "");
}

bool AsicLink::pick_frame() {
  if (paused) return false;
  if (reset_waiting_ && now - reset_sent_at_ > kReplayTimeout) queue_link_reset();

  // control class first
  if (!control_.empty()) {
    Frame frame = control_.front();
    control_.pop_front();
    frame.ack_valid = link_ready;
    frame.ack = rx_accepted_;
    start_frame(frame, corrupt_sent(frame));
    return true;
  }
  if (!link_ready) return false;
  // A nak asks for a replay from the expected number, a plain ACK answers a later duplicate.
  if (nak_due_ || ack_owed_) {
    Frame frame = make_frame(kAck, 0);
    frame.nak = nak_due_;
    if (nak_due_) frame.ack = rx_expected_;
    ack_owed_ = false;
    start_frame(frame, corrupt_sent(frame));
    return true;
  }

  // outbound credit grant
  if (stalls && !credit_hold_ && chance(0.002)) {
    credit_hold_ = true;
    credit_hold_until_ = now + (1 + (*random)() % 20) * kUs;
  }
  if (credit_hold_ && now >= credit_hold_until_) credit_hold_ = false;
  if (!credit_hold_) credit_granted_ = std::max(credit_granted_, data_received_ + uint32_t(credit_window));
  uint32_t unsent = credit_granted_ - credit_sent_;
  if (unsent >= uint32_t(credit_window / 2) || (unsent && now - credit_sent_at_ > kAckTime) ||
      now - credit_sent_at_ > kCreditRepeat) {
    Frame frame = make_frame(kCredit, 0);
    frame.payload.resize(4);
    put32(frame.payload.data(), credit_granted_);
    credit_sent_ = credit_granted_;
    credit_sent_at_ = now;
    start_frame(frame, corrupt_sent(frame));
    return true;
  }

  if (rx_accepted_ != ack_carried_ && (ack_bytes_ >= kAckBytes || now - ack_since_ >= kAckTime)) {
    Frame frame = make_frame(kAck, 0);
    start_frame(frame, corrupt_sent(frame));
    return true;
  }

  // replay, and new sequenced frames, never while the own RESYNC waits for its answer
  if (resync_waiting_) return false;
  if (!retain_.empty() && replay_at_ == SIZE_MAX && now - last_ack_progress_ > kReplayTimeout) {
    replay_at_ = 0;
    last_ack_progress_ = now;
    stats.timeouts++;
    stats.replays++;
  }
  if (replay_at_ < retain_.size()) {
    Frame frame = retain_[replay_at_].frame;
    frame.ack_valid = true;
    frame.ack = rx_accepted_;
    if (++replay_at_ == retain_.size()) replay_at_ = SIZE_MAX;
    start_frame(frame, corrupt_sent(frame));
    return true;
  }
  replay_at_ = SIZE_MAX;
  if (retain_.size() >= kRetainFrames) return false;

  // new sequenced frames
  Retained entry;
  if (!queue.empty() && open.size() < open_limit && !open.count(queue.front()->tag)) {
    AsicJob* job = queue.front();
    queue.pop_front();
    entry.frame = make_frame(kDesc, job->tag);
    entry.frame.payload.assign(16, 0);
    uint8_t* p = entry.frame.payload.data();
    p[0] = job->stream;
    p[1] = uint8_t((job->start ? 1 : 0) | (job->end ? 2 : 0) | (job->wrapper << 2));
    put32(p + 4, uint32_t(job->input.size()));
    put32(p + 8, job->out_limit);
    job->desc_queued = true;
    open[job->tag] = job;
    closed_.erase(job->tag);
  } else {
    std::vector<AsicJob*> ready;
    for (auto& [tag, job] : open)
      if (!job->ended && job->sent < job->input.size() && job->frames != job->credit) ready.push_back(job);
    if (ready.empty()) return false;
    AsicJob* job = ready[rr_++ % ready.size()];
    size_t size = payload_min + (*random)() % (payload_max - payload_min + 1);
    size = std::min(size, job->input.size() - job->sent);
    entry.frame = make_frame(kData, job->tag);
    entry.frame.payload.assign(job->input.begin() + job->sent, job->input.begin() + job->sent + size);
    if (job->sent == 0) {
      job->first_data_time = now;
      for (int e = 0; e < 4; e++) job->held_at_start[e] = copier_held ? copier_held(e) : 0;
    }
    job->sent += size;
    job->frames++;
    job->last_data_time = now + uint64_t((8 + size + 4 + 2) / 3 * 6667);
    entry.job = job;
    entry.input_end = job->sent;
  }
  entry.frame.seq = tx_next_++;
  if (retain_.empty()) last_ack_progress_ = now;
  retain_.push_back(entry);
  start_frame(entry.frame, corrupt_sent(entry.frame));
  return true;
}

void AsicLink::inbound_word(uint32_t& data, uint8_t& frame) {
  data = 0;
  frame = 0;
  if (rx_locked && !was_locked_) relocked_ = true;
  was_locked_ = rx_locked;
  if (!hold_reset_ack && !held_answers_.empty()) {
    control_.insert(control_.end(), held_answers_.begin(), held_answers_.end());
    held_answers_.clear();
  }

  // patterns, with mode changes at the end of a pattern period
  if (mode != kFrames) {
    if (pattern_phase_ == 0) {
      if (mode == kTrain && rx_locked && now >= train_until) mode = kLocked;
      else if (mode == kLocked && (!rx_locked || now < train_until)) mode = kTrain;
      else if (mode == kLocked && peer_ready && !peer_training_ && now >= train_until + kLockedHold) mode = kFrames;
    }
    if (mode != kFrames) {
      uint8_t nibble = ((mode == kTrain ? kTrainPattern : kLockPattern) >> (4 * pattern_phase_)) & 15;
      for (int l = 0; l < 6; l++) data |= uint32_t(nibble) << (4 * l);
      frame = nibble;
      pattern_phase_ = (pattern_phase_ + 1) & 3;
      return;
    }
  }

  if (wire_at_ >= wire_.size()) {
    bool training = !rx_locked || now < train_until;
    if (training || peer_training_) {
      mode = training ? kTrain : kLocked;
      pattern_phase_ = 0;
      inbound_word(data, frame);
      return;
    }
    if (pause_words_ > 0) {
      pause_words_--;
      return;
    }
    if (stalls && chance(0.01)) {
      pause_words_ = int(1 + (*random)() % 300);
      return;
    }
    if (!pick_frame()) return;
  }
  if (wire_at_ == 0) frame = 0xF;
  for (int j = 0; j < 3; j++) data |= uint32_t(wire_[wire_at_ + j]) << (8 * j);
  wire_at_ += 3;
  stats.wire_bytes_sent += 3;
}

// RECEIVE
void AsicLink::outbound_pattern(int kind) {
  peer_train_run_ = kind == 0 ? peer_train_run_ + 1 : 0;
  peer_lock_run_ = kind == 1 ? peer_lock_run_ + 1 : 0;
  if (peer_train_run_ == 4) {
    peer_training_ = true;
    peer_ready = false;
    relocked_ = true;
  }
  if (peer_lock_run_ == 4) {
    peer_training_ = false;
    peer_ready = true;
  }
}

void AsicLink::outbound_word(const uint8_t* bytes, uint8_t frame) {
  if (frame == 0xF || (frame == 0 && rx_in_frame_)) stats.wire_bytes_received += 6;
  if (frame == 0xF) {
    if (rx_in_frame_) stats.crc_drops++;
    rx_buffer_.assign(bytes, bytes + 6);
    rx_total_ = 8 + le16(bytes + 4) + 4;
    rx_in_frame_ = le16(bytes + 4) <= 512;
    if (!rx_in_frame_) stats.crc_drops++;
  } else if (frame == 0 && rx_in_frame_) {
    rx_buffer_.insert(rx_buffer_.end(), bytes, bytes + 6);
  } else if (frame != 0) {
    if (rx_in_frame_) stats.crc_drops++;
    rx_in_frame_ = false;
    return;
  } else {
    return;
  }
  if (rx_in_frame_ && rx_buffer_.size() >= rx_total_) {
    rx_in_frame_ = false;
    rx_buffer_.resize(rx_total_);
    receive(rx_buffer_);
  }
}

bool AsicLink::parse(const std::vector<uint8_t>& bytes, Frame& frame) const {
  size_t size = bytes.size() - 4;
  if (crc32(bytes.data(), size) != le32(bytes.data() + size)) return false;
  frame.type = bytes[0] & 15;
  frame.nak = bytes[0] & 0x10;
  frame.ack_valid = bytes[0] & 0x20;
  frame.tag = bytes[1];
  frame.seq = le16(bytes.data() + 2);
  frame.ack = le16(bytes.data() + 6);
  frame.payload.assign(bytes.begin() + 8, bytes.begin() + size);
  return true;
}

void AsicLink::receive(const std::vector<uint8_t>& received) {
  std::vector<uint8_t> bytes = received;
  uint8_t type = bytes[0] & 15;
  Frame frame;
  bool intact = parse(bytes, frame);
  bool corrupt = false;
  // While the own LINK_RESET waits for its answer, every other frame is dropped.
  bool reset_drop = intact && reset_waiting_ &&
                    !(frame.type == kCtrl && frame.payload.size() == 4 && frame.payload[0] == kResetAck &&
                      frame.payload[2] == epoch_);
  if (type >= 1 && type <= 5) {
    corrupt = corrupt_out_first[type] > 0 || chance(corrupt_out[type]) || reset_drop ||
              (intact && drop_received && drop_received(frame));
    if (corrupt_out_first[type] > 0) corrupt_out_first[type]--;
  }
  if (corrupt) {
    size_t bit = (*random)() % (bytes.size() * 8);
    bytes[bit / 8] ^= uint8_t(1 << (bit % 8));
    stats.corrupt_received[type]++;
  }
  if (record && intact) history.push_back({now, true, corrupt, frame});
  if (corrupt || !intact) {
    stats.crc_drops++;
    if (link_ready && !(nak_done_ && nak_for_ == rx_expected_)) nak_due_ = true;
    if (trace) {
      std::printf("%.3f us asic drops a frame on its CRC:", now / 1e6);
      for (size_t i = 0; i < bytes.size() && i < 48; i++) std::printf(" %02x", bytes[i]);
      std::printf("\n");
    }
    return;
  }
  stats.frames_in++;
  peer_ready = true;
  peer_training_ = false;
  if (trace)
    std::printf("%.3f us asic receives type %d tag %d seq %d len %zu ack %d%s%s\n", now / 1e6, frame.type,
                frame.tag, frame.seq, frame.payload.size(), frame.ack, frame.ack_valid ? "" : " (no ack)",
                frame.nak ? " nak" : "");
  if (trace && frame.type != kData) {
    std::printf("  payload");
    for (uint8_t b : frame.payload) std::printf(" %02x", b);
    std::printf("\n");
  }
  if (defer_received && defer_received(frame)) {
    deferred_.push_back(frame);
    return;
  }
  handle(frame);
}

void AsicLink::release_deferred() {
  while (!deferred_.empty()) {
    Frame frame = deferred_.front();
    deferred_.pop_front();
    handle(frame);
  }
}

// An acknowledge behind the oldest retained frame is stale and ignored. One beyond the next number is
// the FPGA's error.
void AsicLink::ack_received(uint16_t ack, bool nak) {
  uint16_t offset = uint16_t(ack - tx_acked_);
  uint16_t window = uint16_t(tx_next_ - tx_acked_);
  if (offset > window) {
    if (seq_before(ack, tx_acked_)) {
      stats.stale_acks++;
      return;
    }
    fail("acknowledge " + std::to_string(ack) + " outside the window " + std::to_string(tx_acked_) + " to " +
         std::to_string(tx_next_));
    return;
  }
  size_t popped = 0;
  while (!retain_.empty() && seq_before(retain_.front().frame.seq, ack)) {
    Retained& entry = retain_.front();
    if (entry.job && entry.input_end == entry.job->input.size()) entry.job->input_acked = true;
    if (!entry.job && entry.frame.type == kDesc) {
      auto found = open.find(entry.frame.tag);
      if (found != open.end()) found->second->desc_acked = true;
    }
    retain_.pop_front();
    popped++;
  }
  if (replay_at_ != SIZE_MAX) replay_at_ = replay_at_ > popped ? replay_at_ - popped : 0;
  if (offset != 0) last_ack_progress_ = now;
  tx_acked_ = ack;
  if (nak) {
    stats.naks_received++;
    if (!retain_.empty()) {
      replay_at_ = 0;
      last_ack_progress_ = now;
      stats.replays++;
    }
  }
}

void AsicLink::resync() {
  Frame frame;
  frame.type = kCtrl;
  frame.payload = {kResync, 0, uint8_t(tx_next_), uint8_t(tx_next_ >> 8)};
  control_.push_back(frame);
  resync_point_ = tx_next_;
  resync_waiting_ = true;
  replay_at_ = SIZE_MAX;
  stats.own_resyncs++;
}

// Frames from the answer's acknowledge up to the RESYNC number never reached the FPGA. A void descriptor
// goes back to the queue. The model sends no data again, so a void DATA frame is a failure of the scenario.
void AsicLink::resync_answered(uint16_t ack) {
  std::deque<AsicJob*> again;
  for (const Retained& entry : retain_) {
    if (seq_before(entry.frame.seq, ack)) continue;
    if (entry.frame.type == kDesc) {
      auto found = open.find(entry.frame.tag);
      if (found != open.end()) {
        found->second->desc_queued = false;
        again.push_back(found->second);
        open.erase(found);
      }
    } else {
      fail("void DATA frame seq " + std::to_string(entry.frame.seq) + " after the ASIC's RESYNC");
    }
  }
  queue.insert(queue.begin(), again.begin(), again.end());
  retain_.clear();
  tx_acked_ = resync_point_;
  resync_waiting_ = false;
}

void AsicLink::clear_link() {
  for (auto& [tag, job] : open) {
    if (!job->ended) {
      job->ended = true;
      job->ended_by_link_reset = true;
    }
  }
  open.clear();
  closed_.clear();
  retain_.clear();
  replay_at_ = SIZE_MAX;
  resync_waiting_ = false;
  tx_next_ = tx_acked_ = 0;
  rx_expected_ = rx_accepted_ = 0;
  ack_carried_ = ack_delivered_ = 0;
  data_received_ = 0;
  credit_granted_ = credit_sent_ = 0;
  credit_sent_at_ = 0;
  nak_due_ = nak_done_ = ack_owed_ = false;
  control_.clear();
}

void AsicLink::link_reset(uint8_t epoch) {
  stats.link_resets++;
  clear_link();
  acted_epoch_ = epoch;
  relocked_ = false;
  link_ready = true;
  if (on_link_reset) on_link_reset();
}

// The ASIC's own link reset ends its jobs and numbers as the FPGA's does, and is repeated until answered.
void AsicLink::send_link_reset(uint8_t reason) {
  clear_link();
  link_ready = false;
  reset_waiting_ = true;
  reset_reason_ = reason;
  epoch_++;
  queue_link_reset();
}

void AsicLink::queue_link_reset() {
  Frame frame;
  frame.type = kCtrl;
  frame.payload = {kLinkReset, reset_reason_, epoch_, 0};
  control_.push_back(frame);
  reset_sent_at_ = now;
}

void AsicLink::answer_link_reset(uint8_t epoch) {
  Frame answer;
  answer.type = kCtrl;
  answer.payload = {kResetAck, 0, epoch, 0};
  if (hold_reset_ack) held_answers_.push_back(answer);
  else control_.push_back(answer);
}

void AsicLink::handle(const Frame& frame) {
  if (frame.type == kCtrl) {
    if (frame.payload.size() != 4) {
      fail("CTRL frame with a payload of " + std::to_string(frame.payload.size()) + " bytes");
      return;
    }
    uint8_t op = frame.payload[0];
    if (op == kLinkReset) {
      // Every LINK_RESET is answered. It is acted on only with a new epoch or after a relock.
      uint8_t epoch = frame.payload[2];
      stats.last_reset_reason = frame.payload[1];
      stats.last_reset_epoch = epoch;
      if (fault == "no-epoch" || acted_epoch_ != epoch || relocked_)
        link_reset(epoch);
      else
        stats.link_resets_ignored++;
      answer_link_reset(epoch);
      return;
    }
    if (op == kResync) {
      // The expected number moves, the acknowledge stays until a frame at or after it is taken.
      uint16_t point = le16(frame.payload.data() + 2);
      stats.resyncs++;
      if (link_ready && seq_before(point, rx_accepted_))
        fail("RESYNC to " + std::to_string(point) + " behind the acknowledge " + std::to_string(rx_accepted_));
      rx_expected_ = point;
      if (fault == "ack-follows-expected") rx_accepted_ = point;
      nak_done_ = false;
      if (fault != "nak-after-resync") nak_due_ = false;
      Frame answer;
      answer.type = kCtrl;
      answer.payload = {kResyncAck, 0, frame.payload[2], frame.payload[3]};
      if (link_ready) control_.push_back(answer);
    } else if (op == kResyncAck) {
      // applied below, after the acknowledge in its header
    } else if (op == kResetAck) {
      if (reset_waiting_ && frame.payload[2] == epoch_) {
        reset_waiting_ = false;
        link_ready = true;
      }
    } else {
      fail("CTRL frame with operation " + std::to_string(op));
    }
  }
  if (!link_ready) return;
  if (frame.ack_valid) ack_received(frame.ack, frame.nak);
  if (frame.type == kCtrl && frame.payload[0] == kResyncAck) {
    if (resync_waiting_ && le16(frame.payload.data() + 2) == resync_point_) resync_answered(frame.ack);
    return;
  }

  if (frame.type == kStatus || frame.type == kData) {
    if (frame.seq != rx_expected_) {
      // The first drop for an expected number gets a nak, every later one a plain ACK.
      stats.duplicates++;
      if (!(nak_done_ && nak_for_ == rx_expected_)) {
        nak_due_ = true;
      } else {
        ack_owed_ = true;
        stats.acks_owed++;
      }
      return;
    }
    if (rx_accepted_ == ack_carried_) ack_since_ = now;
    rx_expected_++;
    rx_accepted_ = rx_expected_;
    ack_bytes_ += frame.payload.size();
    auto found = open.find(frame.tag);
    AsicJob* job = found == open.end() ? nullptr : found->second;
    if (frame.type == kData) {
      data_received_++;
      if (!job) {
        fail("DATA frame seq " + std::to_string(frame.seq) + " for tag " + std::to_string(frame.tag) +
             " without an open job");
        return;
      }
      job->output.insert(job->output.end(), frame.payload.begin(), frame.payload.end());
      job->last_output_seq = frame.seq;
      job->has_output = true;
    } else {
      // A second status of an ended job counts against that job, while its tag is not open again.
      if (!job) {
        auto ended = closed_.find(frame.tag);
        if (ended == closed_.end()) {
          fail("STATUS frame seq " + std::to_string(frame.seq) + " for tag " + std::to_string(frame.tag) +
               " without an open job");
          return;
        }
        ended->second->statuses++;
        if (trace) std::printf("  another status for the ended job of tag %d\n", frame.tag);
        return;
      }
      if (frame.payload.size() != 24) fail("STATUS frame of " + std::to_string(frame.payload.size()) + " bytes");
      if (job->has_output && !seq_before(job->last_output_seq, ack_delivered_))
        fail("tag " + std::to_string(frame.tag) + ": STATUS before its DATA frame seq " +
             std::to_string(job->last_output_seq) + " was acknowledged (acknowledged up to " +
             std::to_string(ack_delivered_) + ")");
      if (frame.payload.size() >= 12 && frame.payload[0] == 0 && le32(frame.payload.data() + 8) != job->output.size())
        fail("tag " + std::to_string(frame.tag) + ": STATUS OK for " + std::to_string(le32(frame.payload.data() + 8)) +
             " output bytes with " + std::to_string(job->output.size()) + " received");
      job->statuses++;
      job->status = frame.payload;
      job->ended = true;
      job->ended_time = now;
      for (int e = 0; e < 4; e++) job->held_at_end[e] = copier_held ? copier_held(e) : 0;
      open.erase(found);
      closed_[frame.tag] = job;
    }
    return;
  }
  if (frame.type == kCredit) {
    if (frame.payload.empty() || frame.payload.size() % 4 || frame.payload.size() > 64) {
      fail("CREDIT frame of " + std::to_string(frame.payload.size()) + " bytes");
      return;
    }
    for (size_t i = 0; i < frame.payload.size(); i += 4) {
      auto found = open.find(frame.payload[i]);
      if (found == open.end()) continue;
      uint16_t count = le16(frame.payload.data() + i + 2);
      if (int16_t(count - found->second->credit) > 0) found->second->credit = count;
    }
  }
}

}  // namespace tb
