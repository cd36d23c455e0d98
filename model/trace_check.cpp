#include "trace_check.h"

#include <algorithm>

namespace hi {

namespace {

// ENGINE TIMING FIGURES
constexpr uint64_t kBytesPerCycle = 8;  // byte i is in the window from cycle floor(i/8) + 1
constexpr uint64_t kEntryBits = 31;
constexpr int kFifoDepth = 16;
constexpr uint64_t kBuildSetup = 24;
constexpr uint64_t kFixedCodes = 288;
constexpr size_t kHistory = 32;

}  // namespace

TraceCheck::TraceCheck(const ModelConfig& config)
    : index_bits_(config.format.litlen_index_bits), shift_limit_bits_(config.shift_limit_bits) {}

void TraceCheck::fault(const std::string& text) {
  if (faults_.size() < 20) faults_.push_back("trace record " + std::to_string(records_) + ": " + text);
}

uint64_t TraceCheck::window_end(uint64_t cycle) const {
  return 8 * (job_start_ + std::min(job_bytes_, kBytesPerCycle * cycle));
}

// First read cycle whose select cycle's window reaches `end_bit`
uint64_t TraceCheck::fit_cycle(uint64_t end_bit) const {
  uint64_t read = 1;
  while (window_end(read - 1) < end_bit && read - 1 <= job_bytes_) read++;
  return read;
}

int TraceCheck::queued(uint64_t cycle) const {
  int count = 0;
  for (const Token& t : history_) count += t.push < cycle && t.pop >= cycle;
  return count;
}

uint64_t TraceCheck::first_allowed(uint64_t floor) const {
  uint64_t cycle = floor;
  while (queued(cycle) + (have_read_ && last_read_ + 1 == cycle) >= kFifoDepth) cycle++;
  return cycle;
}

void TraceCheck::operator()(const TraceRecord& record) {
  records_++;
  switch (record.type) {
    case TraceRecord::kJob:
      close_job();
      in_job_ = true;
      job_start_ = record.job_start;
      job_bytes_ = record.job_bytes;
      last_job_ = record.last_job;
      floor_ = 1;
      have_read_ = false;
      carried_ = true;
      history_.clear();
      copier_free_ = 0;
      eob_this_job_ = false;
      if (expect_ == Expect::kToken || expect_ == Expect::kEnd) expect_ = Expect::kNone;
      break;
    case TraceRecord::kBlock: block(record); break;
    case TraceRecord::kRead: read(record); break;
    case TraceRecord::kToken: token(record); break;
  }
}

void TraceCheck::finish() {
  close_job();
  in_job_ = false;
}

// A match beyond the output ends its job without a token, so a missing token
// is accepted at a job's end. A failed fit never is.
void TraceCheck::close_job() {
  if (!in_job_) return;
  if (expect_ == Expect::kRetry) fault("job ends on a failed fit test");
  if (expect_ == Expect::kLong) fault("job ends between a SUB and its long entry");
}

void TraceCheck::block(const TraceRecord& b) {
  if (expect_ != Expect::kNone && expect_ != Expect::kAfterEob && expect_ != Expect::kStopped)
    fault("block header inside a lookup");
  if (expect_ == Expect::kAfterEob && eob_this_job_ && b.header < uint64_t(pending_.commit) + 1)
    fault("header cycle " + std::to_string(b.header) + " before the cycle after the EOB commit");
  expect_ = Expect::kNone;
  carried_ = false;
  stored_ = b.block_type == 0;
  if (b.block_type == 0) return;

  uint64_t root = uint64_t(1) << index_bits_;
  if (b.block_type == 1) {
    if (b.tables != b.header + 1) fault("fixed block's tables not in the cycle after its header");
    if (b.build != 0 && b.build != kBuildSetup + kFixedCodes + root)
      fault("fixed build of " + std::to_string(b.build) + " cycles");
  } else {
    uint64_t widest = std::max(b.litlen_codes, b.dist_codes);
    if (b.build != kBuildSetup + widest + root) fault("build of " + std::to_string(b.build) + " cycles");
  }

  // Two cycles after the header cycle or after the build's last cycle
  if (b.first != b.tables + b.build + 1)
    fault("first read " + std::to_string(b.first) + ", expected " + std::to_string(b.tables + b.build + 1));
  floor_ = b.first;
  root_table_ = kTraceLitLen;
}

void TraceCheck::read(const TraceRecord& r) {
  reads_++;
  std::string at = "read at " + std::to_string(r.read) + " bit " + std::to_string(r.bit);
  if (!in_job_ || r.read == 0) {
    fault(at + " outside a job or in cycle 0");
    return;
  }
  bool is_long = r.table == kTraceLitLenLong || r.table == kTraceDistLong;

  // SEQUENCE
  switch (expect_) {
    case Expect::kToken: fault(at + ": no token from the read at " + std::to_string(pending_.read)); break;
    case Expect::kAfterEob:
    case Expect::kEnd:
    case Expect::kStopped: fault(at + ": read after the block or job ended"); break;
    case Expect::kLong:
      if (!is_long || r.bit != pending_.bit) fault(at + ": the long entry of the SUB was expected");
      break;
    case Expect::kRetry: {
      int root = pending_.table == kTraceLitLenLong ? kTraceLitLen
                 : pending_.table == kTraceDistLong ? kTraceDist
                                                    : pending_.table;
      if (r.table != root || r.bit != pending_.bit) fault(at + ": the failed lookup was expected again");
      break;
    }
    case Expect::kNone:
      if (is_long) fault(at + ": long entry without a SUB");
      if (root_table_ >= 0 && r.table != root_table_) fault(at + ": wrong table");
      break;
  }

  // WINDOW
  uint64_t select = r.read - 1;
  uint64_t from = have_read_ && last_read_ == select ? last_bit_ : r.bit;
  uint64_t end = window_end(select);
  uint64_t held = end > from ? end - from : 0;
  bool fast = held >= 2 * kEntryBits + index_bits_;
  if (r.held != held) fault(at + ": held " + std::to_string(r.held) + ", expected " + std::to_string(held));
  if (r.fast != fast) fault(at + ": fast flag");

  uint64_t need = r.bit + r.total;
  bool index = r.kind == kSub || (literal_table(r.table) && (r.kind == kLit || r.kind == kLen));
  if (index) {
    uint64_t whole = r.bit + index_bits_;
    if (last_job_) whole = std::min(whole, 8 * (job_start_ + job_bytes_));
    need = std::max(need, whole);
  }
  bool fits = end >= need;
  if (fast && !fits) fault(at + ": fast lookup that does not fit");
  int64_t commit = !fits ? -1 : fast ? int64_t(r.read) : int64_t(r.read) + 1;
  if (r.commit != commit) fault(at + ": commit " + std::to_string(r.commit) + ", expected " + std::to_string(commit));

  // CYCLE
  // a lookup left waiting by the previous job is read as soon as it fits
  if (carried_) floor_ = std::max(floor_, fit_cycle(need));
  carried_ = false;
  uint64_t expected = first_allowed(floor_);
  if (r.read != expected) fault(at + ": expected the read at " + std::to_string(expected));
  stalls_ += expected != floor_;
  slow_ += !fast;
  retries_ += !fits;
  long_retries_ += !fits && is_long;

  have_read_ = true;
  last_read_ = r.read;
  last_bit_ = r.bit;
  pending_ = r;
  if (!fits) {
    floor_ = std::max(r.read + 2, fit_cycle(need));
    expect_ = Expect::kRetry;
    return;
  }
  if (r.kind == kSub) {
    if (is_long) fault(at + ": SUB in a long table");
    floor_ = r.read + 2;
    expect_ = Expect::kLong;
    return;
  }
  floor_ = uint64_t(commit) + 1 + (r.total > shift_limit_bits_);
  expect_ = Expect::kNone;
  if (!literal_table(r.table)) {
    if (r.kind == kErr) {
      expect_ = Expect::kStopped;
    } else {
      expect_ = Expect::kToken;
      root_table_ = kTraceLitLen;
    }
    return;
  }
  switch (r.kind) {
    case kLit:
    case kPair: expect_ = Expect::kToken; break;
    case kLen: root_table_ = kTraceDist; break;
    case kEob:
      expect_ = Expect::kAfterEob;
      eob_this_job_ = true;
      break;
    case kErr: expect_ = Expect::kStopped; break;
    default: fault(at + ": unknown kind");
  }
}

void TraceCheck::token(const TraceRecord& t) {
  tokens_++;
  std::string at = "token at " + std::to_string(t.push);
  if (!in_job_) fault(at + " outside a job");

  // ORIGIN
  if (expect_ == Expect::kToken) {
    if (t.push != pending_.read + 1) fault(at + ": not the cycle after the read at " + std::to_string(pending_.read));
    bool match = pending_.kind == kPair || !literal_table(pending_.table);
    if (t.token != (match ? kTokenMatch : kTokenLits)) fault(at + ": wrong token kind");
    expect_ = Expect::kNone;
  } else if (expect_ == Expect::kAfterEob) {
    if (t.token != kTokenEnd) fault(at + ": only END may follow an EOB");
    if (t.push != pending_.read + 1) fault(at + ": END not in the cycle after the final EOB's read");
    expect_ = Expect::kEnd;
  } else if (!stored_ || expect_ != Expect::kNone) {
    fault(at + ": no lookup or stored block pushes it");
  } else if (t.token == kTokenEnd) {
    expect_ = Expect::kEnd;
  }

  // ROOM AND COPIER
  if (queued(t.push) >= kFifoDepth) fault(at + ": FIFO full");
  uint64_t cost = t.token == kTokenMatch ? (t.count + 7) / 8 : 1;
  uint64_t pop = std::max(t.push + 1, copier_free_);
  if (t.pop != pop) fault(at + ": taken at " + std::to_string(t.pop) + ", expected " + std::to_string(pop));
  copier_free_ = pop + cost;
  history_.push_back({t.push, pop});
  if (history_.size() > kHistory) history_.pop_front();
}

}  // namespace hi
