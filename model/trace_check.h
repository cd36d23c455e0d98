#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "inflate_model.h"

namespace hi {

// Replays a decode trace against the Engine timing rules. The rules' figures
// are typed in here from the specification rather than taken from
// engine_timing.h, so that a wrong constant there is caught.
class TraceCheck {
 public:
  explicit TraceCheck(const ModelConfig& config);

  void operator()(const TraceRecord& record);

  // Closes the last job; call once the run has ended
  void finish();

  const std::vector<std::string>& faults() const { return faults_; }
  uint64_t reads() const { return reads_; }
  uint64_t tokens() const { return tokens_; }
  uint64_t slow() const { return slow_; }
  uint64_t retries() const { return retries_; }
  uint64_t long_retries() const { return long_retries_; }
  uint64_t stalls() const { return stalls_; }  // reads that the token rule held back

 private:
  struct Token {
    uint64_t push;
    uint64_t pop;
  };

  enum class Expect { kNone, kToken, kLong, kRetry, kAfterEob, kEnd, kStopped };

  uint64_t window_end(uint64_t cycle) const;
  uint64_t fit_cycle(uint64_t end_bit) const;
  int queued(uint64_t cycle) const;
  uint64_t first_allowed(uint64_t floor) const;
  void fault(const std::string& text);
  void read(const TraceRecord& r);
  void token(const TraceRecord& t);
  void block(const TraceRecord& b);
  void close_job();
  bool literal_table(int table) const { return table == kTraceLitLen || table == kTraceLitLenLong; }

  int index_bits_;
  int shift_limit_bits_;
  std::vector<std::string> faults_;
  uint64_t reads_ = 0;
  uint64_t tokens_ = 0;
  uint64_t records_ = 0;
  uint64_t slow_ = 0;
  uint64_t retries_ = 0;
  uint64_t long_retries_ = 0;
  uint64_t stalls_ = 0;

  // JOB
  bool in_job_ = false;
  uint64_t job_start_ = 0;
  uint64_t job_bytes_ = 0;
  bool last_job_ = false;

  // DECODER
  uint64_t floor_ = 1;          // earliest read of the next lookup
  bool have_read_ = false;
  bool carried_ = false;        // the job began with a lookup left waiting by the previous job
  uint64_t last_read_ = 0;      // cycle and first bit of the latest read
  uint64_t last_bit_ = 0;
  Expect expect_ = Expect::kNone;
  TraceRecord pending_;         // the read that expect_ refers to
  int root_table_ = -1;         // root table of the next lookup, -1 when not yet known
  bool stored_ = false;         // tokens of a stored block may follow
  bool eob_this_job_ = false;

  // TOKENS
  std::deque<Token> history_;   // the latest tokens, for the room rule
  uint64_t copier_free_ = 0;
};

}  // namespace hi
