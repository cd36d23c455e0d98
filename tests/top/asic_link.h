#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

namespace tb {

// Faults the model can carry, each breaking one rule of its own end.
inline const char* const kAsicFaults[] = {"ack-follows-expected", "nak-after-resync", "no-epoch"};

// FRAME TYPES AND CONTROL OPERATIONS
enum : uint8_t { kDesc = 1, kStatus = 1, kData = 2, kCredit = 3, kAck = 4, kCtrl = 5 };
enum : uint8_t { kResync = 1, kLinkReset = 2, kResetAck = 3, kResyncAck = 4 };

uint32_t crc32(const uint8_t* data, size_t size, uint32_t crc = 0);

struct Frame {
  uint8_t type = 0;
  bool nak = false;
  bool ack_valid = false;
  uint8_t tag = 0;
  uint16_t seq = 0;
  uint16_t ack = 0;
  std::vector<uint8_t> payload;

  std::vector<uint8_t> bytes() const;  // header, payload and CRC
};

inline bool seq_before(uint16_t a, uint16_t b) { return int16_t(a - b) < 0; }

// A job as the ASIC sees it.
struct AsicJob {
  uint8_t tag = 0;
  uint8_t stream = 0;
  bool start = false;
  bool end = false;
  int wrapper = 0;
  uint32_t out_limit = 0;
  std::vector<uint8_t> input;

  // progress
  bool desc_queued = false;
  size_t sent = 0;          // input bytes placed in DATA frames
  uint16_t frames = 0;      // DATA frames sent
  uint16_t credit = 0;      // DATA frames granted
  bool input_acked = false;
  uint64_t first_data_time = 0, last_data_time = 0;  // ps, first DATA frame begun, last one ended
  uint32_t held_at_start[4] = {}, held_at_end[4] = {}; // copier waits of each engine, then
  std::vector<uint8_t> output;
  uint16_t last_output_seq = 0;
  bool has_output = false;
  int statuses = 0;
  std::vector<uint8_t> status;
  bool ended = false;       // status received or ended by a link reset
  uint64_t ended_time = 0;  // ps
  bool ended_by_link_reset = false;
  bool desc_acked = false;  // the FPGA acknowledged the descriptor
};

// A frame as it crossed the link, for the directed scenarios' checks.
struct LinkEvent {
  uint64_t time = 0;  // ps
  bool outbound = false;  // FPGA to ASIC
  bool corrupt = false;
  Frame frame;
};

struct LinkStats {
  uint64_t frames_out = 0, frames_in = 0, crc_drops = 0, naks_sent = 0, naks_received = 0;
  uint64_t replays = 0, timeouts = 0, resyncs = 0, link_resets = 0, link_resets_ignored = 0;
  uint64_t duplicates = 0, acks_owed = 0, own_resyncs = 0, stale_acks = 0;
  uint64_t corrupt_sent[6] = {}, corrupt_received[6] = {};
  uint64_t wire_bytes_sent = 0, wire_bytes_received = 0;  // frame words, padding included
  int last_reset_reason = -1;
  int last_reset_epoch = -1;
};

// LINK PROTOCOL OF THE ASIC
class AsicLink {
 public:
  enum Mode { kTrain, kLocked, kFrames };

  // settings
  std::mt19937_64* random = nullptr;
  int payload_min = 512, payload_max = 512;
  bool stalls = false;
  int credit_window = 16;
  size_t open_limit = 16;      // jobs open at a time
  double corrupt_in[6] = {};   // chance per frame type sent by the ASIC
  double corrupt_out[6] = {};  // chance per frame type received by the ASIC
  int corrupt_in_first[6] = {};   // frames of each type corrupted first, whatever the chance
  int corrupt_out_first[6] = {};
  uint64_t now = 0;            // ps
  std::function<void(const std::string&)> fail;
  std::function<void()> on_link_reset;
  std::function<uint32_t(int)> copier_held;  // an engine's copier cycles spent waiting on framing
  bool trace = false;

  // directed scenarios
  bool paused = false;                                   // no frame is started while set
  std::function<bool(const Frame&)> drop_sent;           // true corrupts a frame the ASIC sends
  std::function<bool(const Frame&)> drop_received;       // true corrupts a frame from the FPGA
  std::function<bool(const Frame&)> defer_received;      // true keeps a good frame for later
  bool hold_reset_ack = false;                           // answers to LINK_RESET wait while set
  uint64_t train_until = 0;                              // training pattern between frames until then, ps
  bool record = false;                                   // keep every frame in history
  std::vector<LinkEvent> history;
  std::string fault;                                     // a planted fault of the model, see kAsicFaults

  LinkStats stats;
  Mode mode = kTrain;
  bool rx_locked = false;
  bool peer_ready = false;      // the FPGA's lock pattern or a good frame was seen
  bool link_ready = false;      // RESET_ACK sent after the FPGA's LINK_RESET
  std::map<uint8_t, AsicJob*> open;  // by tag
  std::deque<AsicJob*> queue;        // submitted, descriptor not yet sent

  void submit(AsicJob* job) { queue.push_back(job); }
  void send_link_reset(uint8_t reason);                  // own LINK_RESET with the next epoch
  bool reset_waiting() const { return reset_waiting_; }
  uint8_t epoch() const { return epoch_; }
  void abort_frame() { wire_at_ = wire_.size(); }        // the frame on the wire is cut
  void resync();                                         // own frames from the acknowledge on are void
  void release_deferred();                               // handle the frames kept back
  size_t deferred() const { return deferred_.size(); }
  bool nak_owed() const { return nak_due_; }
  uint16_t rx_accepted() const { return rx_accepted_; }
  void inbound_word(uint32_t& data, uint8_t& frame);
  void outbound_word(const uint8_t* bytes, uint8_t frame);
  void outbound_pattern(int kind);
  uint16_t tx_next() const { return tx_next_; }
  uint16_t rx_expected() const { return rx_expected_; }
  size_t retained() const { return retain_.size(); }

 private:
  struct Retained {
    Frame frame;
    AsicJob* job = nullptr;
    size_t input_end = 0;
  };

  // transmit
  std::vector<uint8_t> wire_;
  size_t wire_at_ = 0;
  int pattern_phase_ = 0;
  int pause_words_ = 0;
  uint16_t tx_next_ = 0;
  uint16_t tx_acked_ = 0;
  std::deque<Retained> retain_;
  size_t replay_at_ = SIZE_MAX;  // index into retain_ while replaying
  uint64_t last_ack_progress_ = 0;
  std::deque<Frame> control_;
  bool ack_due_ = false;
  uint16_t ack_carried_ = 0;
  uint64_t ack_bytes_ = 0;
  uint64_t ack_since_ = 0;
  uint16_t ack_delivered_ = 0;  // ack field of the last frame sent intact
  bool ack_owed_ = false;       // a dropped duplicate waits for its ACK
  bool nak_due_ = false;
  bool nak_done_ = false;
  uint16_t nak_for_ = 0;
  uint32_t credit_granted_ = 0;
  uint32_t credit_sent_ = 0;
  uint64_t credit_sent_at_ = 0;
  bool credit_hold_ = false;
  uint64_t credit_hold_until_ = 0;
  size_t rr_ = 0;

  // receive
  std::vector<uint8_t> rx_buffer_;
  bool rx_in_frame_ = false;
  size_t rx_total_ = 0;
  uint16_t rx_expected_ = 0;
  uint16_t rx_accepted_ = 0;    // one past the last frame accepted, the acknowledge
  uint32_t data_received_ = 0;
  int acted_epoch_ = -1;        // epoch of the last LINK_RESET acted on
  bool relocked_ = false;       // the link trained again since then
  bool was_locked_ = false;
  std::deque<Frame> held_answers_;
  std::deque<Frame> deferred_;
  std::map<uint8_t, AsicJob*> closed_;  // last ended job of each tag, until the tag opens again
  bool resync_waiting_ = false;
  uint16_t resync_point_ = 0;
  int peer_train_run_ = 0, peer_lock_run_ = 0;
  bool peer_training_ = false;

  // own link reset
  bool reset_waiting_ = false;  // every frame but the RESET_ACK is dropped meanwhile
  uint8_t epoch_ = 0;
  uint8_t reset_reason_ = 0;
  uint64_t reset_sent_at_ = 0;

  void start_frame(const Frame& frame, bool corrupt);
  bool pick_frame();
  Frame make_frame(uint8_t type, uint8_t tag);
  void receive(const std::vector<uint8_t>& bytes);
  void handle(const Frame& frame);
  void ack_received(uint16_t ack, bool nak);
  void resync_answered(uint16_t ack);
  void clear_link();
  void link_reset(uint8_t epoch);
  void queue_link_reset();
  void answer_link_reset(uint8_t epoch);
  bool chance(double p);
  bool corrupt_sent(const Frame& frame);
  bool parse(const std::vector<uint8_t>& bytes, Frame& frame) const;
};

}  // namespace tb
