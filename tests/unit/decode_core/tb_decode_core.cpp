#include <algorithm>
#include <chrono>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vdecode_core.h"
#include "decode_ref.h"
#include "inflate_model.h"
#include "verilated.h"

using namespace decode_ref;

namespace {

constexpr int kTableReadyLimit = 1500;
constexpr int kFifoDepth = 16;
constexpr int kBreakLimit = 4000;  // cycles a break may wait for the decoder
constexpr uint64_t kHangCycles = 5000;  // longer than a table build and the header before it

std::string format(const char* fmt, ...) {
  char text[1024];
  va_list args;
  va_start(args, fmt);
  std::vsnprintf(text, sizeof text, fmt, args);
  va_end(args);
  return text;
}

int passed = 0;
int failed = 0;

// One verdict line a check: PASS or FAIL, the check's identifier, its title
// and the detail. The stage judge keys the known misses on the identifier.
void result(bool ok, const std::string& check, const std::string& title, const std::string& detail) {
  std::printf("%s %-16s %s%s%s\n", ok ? "PASS" : "FAIL", check.c_str(), title.c_str(), detail.empty() ? "" : ": ",
              detail.c_str());
  std::fflush(stdout);
  (ok ? passed : failed)++;
}

// RUN SETTINGS
enum class Ready { kCopier, kHeld, kRandom };

struct Break {
  size_t at;   // byte offset where the input stops
  bool job;    // a job boundary: the next beat starts a new job
};

struct Feed {
  size_t size = 0;                   // bytes given as the stream's last job, 0 for all
  std::vector<Break> breaks;
  int resume_delay = 3;              // cycles from the decoder's wait to the next beat
  bool resume_after_starved = false; // count from starved rising, not from the drain
  bool resume_after_take = false;    // count from the last beat taken
  Ready ready = Ready::kCopier;
  int held_low = 0, held_high = 0;
  double low_chance = 0.0;
  double in_stall = 0.0;
  int beat_max = 8;
  uint32_t seed = 1;
  int wrapper = 0;
  bool reset = true;
  uint64_t flush_at = 0;
};

struct Token {
  int kind = 0, count = 0, length = 0, distance = 0;
  std::vector<uint8_t> bytes;
  uint64_t pop = 0;      // cycle of the transfer to the copier
  uint64_t visible = 0;  // first cycle at the head of the FIFO
  size_t job = 0;
};

struct JobRecord {
  uint64_t first_offer = 0;  // the job's cycle 0
  uint64_t end = 0;          // drained (not the last job) or the end of the run
  size_t output_at_end = 0;  // bytes given out by then
  size_t bytes = 0;
  bool offered = false;
};

struct BreakRecord {
  size_t bytes = 0;    // bytes taken before the break
  size_t output = 0;   // bytes given out when the input resumed
  bool drained = false;
  bool over = false;   // the stream had ended or failed by then
};

struct Latency {
  uint64_t block_start, table_ready;
};

struct Outcome {
  std::vector<Token> tokens;
  std::vector<uint8_t> output;
  std::vector<JobRecord> jobs;
  std::vector<BreakRecord> breaks;
  std::vector<Latency> latencies;
  std::vector<uint64_t> take_cycle;  // per byte
  std::string problem;
  bool done = false, end_token = false, starved = false, timeout = false, flushed = false;
  int error = 0;
  int leftover = -1;
  size_t taken = 0;
  int trailer_pulses = 0;
  uint64_t trailer = 0;
  uint64_t cycles = 0;
  uint64_t end_cycle = 0;
  int longest_burst = 0;     // tokens popped on consecutive cycles after a long hold
  int starved_low = 0;       // cycles without starved after a truncated stream first drained
  int starved_at_breaks = 0;
};

// DECODE CORE DRIVER
class Bench {
 public:
  Bench() : context_(new VerilatedContext), dut_(new Vdecode_core(context_.get())) {}

  uint64_t total_cycles = 0;

  Outcome run(const std::vector<uint8_t>& stream, const Feed& feed) {
    std::mt19937 rng(feed.seed);
    std::uniform_real_distribution<double> chance(0.0, 1.0);
    Outcome out;
    size_t limit = feed.size ? std::min(feed.size, stream.size()) : stream.size();

    // reset, then a stream start
    dut_->stream_start = 0;
    dut_->flush = 0;
    dut_->in_valid = 0;
    dut_->input_final = 0;
    dut_->tok_ready = 0;
    if (feed.reset) {
      dut_->rst = 1;
      for (int i = 0; i < 4; i++) tick();
      dut_->rst = 0;
    }
    tick();
    dut_->stream_start = 1;
    dut_->wrapper = feed.wrapper;
    tick();
    dut_->stream_start = 0;

    std::vector<Break> breaks;
    for (auto& b : feed.breaks)
      if (b.at > 0 && b.at < limit) breaks.push_back(b);
    std::sort(breaks.begin(), breaks.end(), [](auto& a, auto& b) { return a.at < b.at; });
    size_t next_break = 0;

    size_t position = 0, job_start = 0;
    int beat = 0;
    bool offering = false;
    enum { kFeeding, kWaiting, kDelay } phase = kFeeding;
    int delay = 0;
    uint64_t waited = 0;
    bool drained_before = false;
    out.jobs.push_back(JobRecord());

    uint64_t copier_free = 0;    // first cycle the copier model takes a token again
    uint64_t last_take = 0;
    bool took_any = false;
    int held_phase = 0;
    int hold_run = 0, burst = 0;
    bool burst_open = false;
    uint64_t head_since = 0;
    bool head_valid = false;
    uint64_t done_cycle = 0, after_error = 0, idle_after_done = 0;
    uint64_t idle_in = 0, starved_run = 0, longest_starved = 0, starved_cycles = 0;
    uint64_t first_pair = 0, starved_low = 0;
    bool drained_end_before = false;
    uint64_t cycle_limit = 600000 + 80 * limit;
    std::vector<uint64_t> open_starts;

    for (uint64_t cycle = 0;; cycle++) {
      // TOKEN SIDE
      bool ready = cycle >= copier_free;
      if (feed.ready == Ready::kHeld) {
        int period = feed.held_low + feed.held_high;
        ready = ready && (held_phase % period) >= feed.held_low;
        held_phase++;
      } else if (feed.ready == Ready::kRandom) {
        ready = ready && chance(rng) >= feed.low_chance;
      }
      if (out.error) ready = cycle >= copier_free;
      dut_->tok_ready = ready;

      // INPUT SIDE
      if (phase == kFeeding && !offering && position < limit && chance(rng) >= feed.in_stall) {
        size_t stop = limit;
        if (next_break < breaks.size()) stop = std::min(stop, breaks[next_break].at);
        size_t grid = job_start + ((position - job_start) / 8 + 1) * 8;
        size_t end = std::min(stop, grid);
        if (feed.beat_max < 8) end = std::min(stop, position + 1 + rng() % feed.beat_max);
        beat = int(end - position);
        offering = beat > 0;
        JobRecord& job = out.jobs.back();
        if (offering && !job.offered) {
          job.offered = true;
          job.first_offer = cycle;
        }
      }
      uint64_t word = 0;
      if (offering)
        for (int i = 0; i < beat; i++) word |= uint64_t(stream[position + i]) << (8 * i);
      dut_->in_valid = offering;
      dut_->in_data = offering ? word : 0;
      dut_->in_bytes = offering ? beat : 0;
      dut_->input_final = position >= limit && took_any && cycle > last_take;
      dut_->eval();

      // OBSERVE
      bool take = dut_->in_valid && dut_->in_ready;
      bool pop = dut_->tok_valid && dut_->tok_ready;
      if (dut_->tok_valid && !head_valid) {
        head_valid = true;
        head_since = cycle;
      }
      if (pop) {
        accept_token(out, cycle, head_since);
        const Token& t = out.tokens.back();
        copier_free = cycle + (t.kind == 1 ? (t.length + 7) / 8 : 1);
        head_valid = false;
        if (burst_open) burst++;
      } else if (burst_open) {
        out.longest_burst = std::max(out.longest_burst, burst);
        burst_open = false;
      }
      if (!dut_->tok_ready && dut_->tok_valid) {
        hold_run++;
      } else {
        if (hold_run >= 40 && pop) {
          burst_open = true;
          burst = 1;
        }
        hold_run = 0;
      }
      if (dut_->block_start) open_starts.push_back(cycle);
      if (dut_->table_ready) {
        if (open_starts.empty()) out.problem = "table_ready without block_start";
        else out.latencies.push_back({open_starts.front(), cycle});
        if (!open_starts.empty()) open_starts.erase(open_starts.begin());
      }
      if (dut_->trailer_valid) {
        out.trailer_pulses++;
        out.trailer = dut_->trailer;
      }
      if (take) {
        JobRecord& job = out.jobs.back();
        job.bytes += beat;
        out.take_cycle.insert(out.take_cycle.end(), size_t(beat), cycle);
        out.taken += beat;
        position += beat;
        offering = false;
        last_take = cycle;
        took_any = true;
        if (next_break < breaks.size() && position == breaks[next_break].at) {
          phase = kWaiting;
          waited = 0;
          drained_before = false;
        }
      }

      // BREAKS
      // The engine's drain rule: starved, nothing in flight and no beat
      // taken in this cycle, on two cycles in a row
      bool copier_idle = cycle + 1 >= copier_free;
      bool drained_now = dut_->starved && !dut_->tok_valid && copier_idle && !take;
      if (phase == kWaiting) {
        const Break& b = breaks[next_break];
        bool over = out.done || dut_->error_valid;
        bool go = over || (feed.resume_after_take ? true
                           : feed.resume_after_starved ? bool(dut_->starved)
                           : drained_now && drained_before);
        if (go) {
          if (dut_->starved || over) out.starved_at_breaks++;
          BreakRecord record;
          record.bytes = position;
          record.output = out.output.size();
          record.drained = !feed.resume_after_take && !feed.resume_after_starved;
          record.over = over;
          out.breaks.push_back(record);
          if (b.job) {
            JobRecord& job = out.jobs.back();
            job.end = cycle;
            job.output_at_end = out.output.size();
          }
          phase = kDelay;
          delay = feed.resume_delay;
        } else if (++waited > kBreakLimit) {
          out.problem = format("no wait for input at byte %zu within %d cycles", b.at, kBreakLimit);
        }
      }
      drained_before = drained_now;
      if (phase == kDelay && delay-- <= 0) {
        if (breaks[next_break].job) {
          job_start = position;
          out.jobs.push_back(JobRecord());
        }
        next_break++;
        phase = kFeeding;
      }

      // END OF RUN
      out.cycles = cycle;
      if (feed.flush_at && cycle == feed.flush_at) {
        tick();
        dut_->in_valid = 0;
        dut_->flush = 1;
        tick();
        dut_->flush = 0;
        out.flushed = true;
        break;
      }
      if (!out.problem.empty()) break;
      if (dut_->error_valid && !out.error) {
        out.error = dut_->error_code;
        out.leftover = dut_->leftover_bytes;
        out.end_cycle = cycle + 1;
      }
      // after an error the queued tokens drain at the copier's pace
      if (out.error) {
        after_error = (!dut_->tok_valid && copier_idle) ? after_error + 1 : 0;
        if (after_error > 16) break;
      }
      if (dut_->done && !out.done) {
        out.done = true;
        done_cycle = cycle;
      }
      if (out.done && !out.error) {
        out.leftover = dut_->leftover_bytes;
        bool empty = !dut_->tok_valid && copier_idle;
        idle_after_done = empty ? idle_after_done + 1 : 0;
        if ((out.end_token && empty) || idle_after_done > 64) {
          out.end_cycle = std::max(cycle, done_cycle + 1);
          break;
        }
      }
      // A stream's last job ends where the engine ends it, drained on two
      // cycles in a row with all input in. The decoder must then stay
      // quiet, or the engine would have cut it short.
      bool all_in = position >= limit && !offering;
      bool drained_end = all_in && drained_now && !out.done && !out.error;
      if (!first_pair && drained_end && drained_end_before) first_pair = cycle;
      drained_end_before = drained_end;
      if (first_pair) {
        starved_low += !dut_->starved;
        if (pop || out.done || out.error) {
          out.problem = format("%s %llu cycles after the decoder drained with all input in",
                               pop ? "a token" : out.done ? "done" : "an error",
                               (unsigned long long)(cycle - first_pair));
          break;
        }
        if (cycle >= first_pair + 64) {
          out.starved = true;
          out.starved_low = int(starved_low);
          out.end_cycle = first_pair;
          break;
        }
      }

      // A decoder with all of its input that neither ends, nor fails, nor
      // gives a token, nor stays starved, has hung.
      starved_run = dut_->starved ? starved_run + 1 : 0;
      longest_starved = std::max(longest_starved, starved_run);
      starved_cycles += dut_->starved;
      idle_in = (all_in && !pop && !out.done && !out.error) ? idle_in + 1 : 0;
      if (idle_in == 1) starved_cycles = dut_->starved, longest_starved = starved_run;
      if (idle_in > kHangCycles || cycle > cycle_limit) {
        out.timeout = true;
        out.problem = format("no end %llu cycles after the last token with all input in, starved in %llu of "
                             "them and at most %llu in a row", (unsigned long long)idle_in,
                             (unsigned long long)starved_cycles, (unsigned long long)longest_starved);
        break;
      }
      tick();
    }
    JobRecord& last = out.jobs.back();
    last.end = std::max(out.end_cycle, copier_free);
    last.output_at_end = out.output.size();
    return out;
  }

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vdecode_core> dut_;

  void tick() {
    dut_->clk = 1;
    dut_->eval();
    dut_->clk = 0;
    dut_->eval();
    total_cycles++;
  }

  uint64_t token_bits(int low, int width) const {
    uint64_t value = 0;
    for (int i = 0; i < width; i++) {
      int bit = low + i;
      value |= uint64_t((dut_->tok[bit / 32] >> (bit % 32)) & 1) << i;
    }
    return value;
  }

  void accept_token(Outcome& out, uint64_t cycle, uint64_t visible) {
    Token t;
    t.kind = int(token_bits(0, 2));
    t.pop = cycle;
    t.visible = visible;
    t.job = out.jobs.size() - 1;
    if (out.end_token) {
      out.problem = "token after END";
    } else if (t.kind == 0) {
      t.count = int(token_bits(2, 4));
      if (t.count < 1 || t.count > 8) out.problem = format("LITS count %d", t.count);
      for (int i = 0; i < t.count && i < 8; i++) t.bytes.push_back(uint8_t(token_bits(6 + 8 * i, 8)));
      out.output.insert(out.output.end(), t.bytes.begin(), t.bytes.end());
    } else if (t.kind == 1) {
      t.length = int(token_bits(6, 9));
      t.distance = int(token_bits(22, 16));
      if (t.distance == 0) t.distance = 65536;
      if (t.length < 3 || t.length > 258) out.problem = format("MATCH length %d", t.length);
      for (int i = 0; i < t.length; i++)
        out.output.push_back(size_t(t.distance) <= out.output.size() ? out.output[out.output.size() - t.distance] : 0);
    } else if (t.kind == 2) {
      out.end_token = true;
    } else {
      out.problem = format("token kind %d", t.kind);
    }
    out.tokens.push_back(t);
  }
};

// EXPECTATIONS
struct Prepared {
  const CaseStream* stream = nullptr;
  ZlibResult zlib;
  Reference ref;
  int intended = 0;
};

std::string describe(const Outcome& o) {
  if (!o.problem.empty()) return o.problem;
  if (o.timeout) return format("no end after %llu cycles", (unsigned long long)o.cycles);
  if (o.error) return format("error %s", error_name(o.error));
  if (o.starved) return "starved";
  if (o.done) return "done";
  return "no end";
}

std::string token_text(const Token& t) {
  if (t.kind == 0) {
    std::string s = format("LITS %d", t.count);
    for (auto b : t.bytes) s += format(" %02x", b);
    return s;
  }
  if (t.kind == 1) return format("MATCH %d,%d", t.length, t.distance);
  return "END";
}

std::string ref_text(const RefToken& t) {
  if (t.kind == 0) {
    std::string s = format("%s %zu", t.stored ? "stored" : "LITS", t.bytes.size());
    for (size_t i = 0; i < t.bytes.size() && i < 8; i++) s += format(" %02x", t.bytes[i]);
    return s;
  }
  if (t.kind == 1) return format("MATCH %d,%d", t.length, t.distance);
  return "END";
}

// The tokens must be the reference's, bit for bit. A stored block's bytes
// may come in tokens of any size from 1 to 8. The decode core checks a
// match's distance a cycle after its token is formed, so a DIST_TOO_FAR
// match may be passed on, and so may the tokens of the two cycles after it,
// which the copier's own check keeps out of the output.
std::string compare_tokens(const std::vector<Token>& got, const Reference& ref) {
  const std::vector<RefToken>& want = ref.tokens;
  size_t g = 0;
  for (size_t w = 0; w < want.size(); w++) {
    const RefToken& r = want[w];
    if (r.stored) {
      size_t at = 0;
      while (at < r.bytes.size()) {
        if (g >= got.size()) return format("stored bytes %zu of %zu missing (token %zu)", at, r.bytes.size(), g);
        const Token& t = got[g];
        if (t.kind != 0) return format("token %zu is %s inside a stored block", g, token_text(t).c_str());
        for (size_t i = 0; i < t.bytes.size(); i++, at++)
          if (at >= r.bytes.size() || t.bytes[i] != r.bytes[at])
            return format("token %zu (%s) differs from stored byte %zu", g, token_text(t).c_str(), at);
        g++;
      }
      continue;
    }
    if (g >= got.size()) return format("token %zu missing, expected %s", g, ref_text(r).c_str());
    const Token& t = got[g];
    bool same = t.kind == r.kind;
    if (same && r.kind == 0) same = t.bytes == r.bytes;
    if (same && r.kind == 1) same = t.length == r.length && t.distance == r.distance;
    if (!same) return format("token %zu is %s, expected %s", g, token_text(t).c_str(), ref_text(r).c_str());
    g++;
  }
  if (ref.verdict == kDistTooFar && g < got.size()) {
    const Token& t = got[g];
    if (t.kind != 1 || t.length != ref.too_far.length || t.distance != ref.too_far.distance)
      return format("token %zu is %s, expected nothing or the match too far back, %s", g, token_text(t).c_str(),
                    ref_text(ref.too_far).c_str());
    if (got.size() > g + 3) return format("%zu tokens after the match too far back, at most 2 expected", got.size() - g - 1);
    return "";
  }
  if (g < got.size()) return format("token %zu (%s) beyond the %zu expected", g, token_text(got[g]).c_str(), g);
  return "";
}

// Token and status checks of one run against the reference of the input given
std::string check_run(const Outcome& o, const Reference& ref) {
  if (o.timeout || !o.problem.empty()) return describe(o);
  int verdict = ref.verdict;
  if (verdict == kOk) {
    if (!o.done || o.error || !o.end_token) return describe(o) + (o.end_token ? "" : ", no END") + ", expected done";
  } else if (verdict == kTruncated) {
    if (!o.starved || o.done || o.error) return describe(o) + ", expected starved at the end of the input";
  } else if (o.error != verdict) {
    return describe(o) + format(", expected %s", error_name(verdict));
  }
  std::string diff = compare_tokens(o.tokens, ref);
  if (!diff.empty()) return diff;
  if (verdict != kTruncated) {
    int expected = int(o.taken) - int((ref.end_bit + 7) / 8);
    if (o.leftover != expected)
      return format("leftover_bytes %d, expected %d (%zu bytes taken, last consumed bit %zu)", o.leftover, expected,
                    o.taken, ref.end_bit);
  }
  return "";
}

// COVERAGE
struct Coverage {
  std::map<std::string, int> kinds;
  std::map<int, int> totals;
  std::map<std::string, int> cuts;
  std::map<std::string, int> other;

  void add_steps(const Reference& ref) {
    for (size_t i = 0; i < ref.steps.size(); i++) {
      const Step& s = ref.steps[i];
      if (s.step != kLookup) continue;
      kinds[step_label(s)]++;
      if (s.total) totals[s.total]++;
      // a long entry followed at once by another root SUB
      if (s.kind == kSub && i + 2 < ref.steps.size() && ref.steps[i + 2].kind == kSub &&
          ref.steps[i + 2].step == kLookup)
        other[s.distance || ref.steps[i + 2].distance ? "SUB then SUB, lit/len and distance" : "SUB then SUB, lit/len"]++;
    }
  }

  static std::string step_label(const Step& s) {
    if (s.kind == kSub) return s.distance ? "SUB distance" : "SUB lit/len";
    if (s.kind == kErr) return s.distance ? "ERR distance" : "ERR lit/len";
    if (s.kind == kLit && !s.long_entry) return format("LIT%d", s.count);
    return std::string(entry_name(s.kind)) + (s.long_entry ? " long" : "");
  }

  std::string missing(const std::vector<std::string>& names, const std::map<std::string, int>& seen) const {
    std::string text;
    for (auto& n : names)
      if (!seen.count(n) || seen.at(n) == 0) text += (text.empty() ? "" : ", ") + n;
    return text;
  }
};

std::string cut_label(const Reference& ref, size_t bits) {
  int i = pending_step(ref, bits);
  if (i < 0) return "after the last step";
  const Step& s = ref.steps[i];
  switch (s.step) {
    case kBlockHeader: return "block header fields";
    case kClLengths: return "code length code lengths";
    case kClSymbol: return "code length symbols";
    case kStoredHeader: return "stored LEN and NLEN";
    case kStoredData: return "stored data";
    default: break;
  }
  if (s.kind == kDist && !s.long_entry) {
    if (bits == s.start) return "after a length alone";
    return bits < s.start + s.code_bits ? "inside a distance code" : "inside distance extra bits";
  }
  if (s.long_entry || s.kind == kSub) return s.distance ? "inside a long distance code" : "inside a long lit/len code";
  switch (s.kind) {
    case kLit: return "inside a literal run";
    case kLen: return "inside a length";
    case kPair: return "inside a paired entry";
    case kEob: return "inside an end of block";
    default: return "inside an ERR entry";
  }
}

// MODEL CYCLES
struct ModelJobs {
  std::vector<hi::JobResult> jobs;
#ifdef MODEL_TRACE
  std::vector<std::vector<hi::TraceRecord>> tokens;  // per job, in push order
  std::vector<hi::TraceRecord> records;
#endif
};

ModelJobs model_run(const std::vector<uint8_t>& data, size_t size, const std::vector<size_t>& job_ends) {
  ModelJobs m;
  hi::InflateModel model;
#ifdef MODEL_TRACE
  model.trace_to([&m](const hi::TraceRecord& t) {
    m.records.push_back(t);
    if (t.type == hi::TraceRecord::kJob) m.tokens.emplace_back();
    if (t.type == hi::TraceRecord::kToken && !m.tokens.empty()) m.tokens.back().push_back(t);
  });
#endif
  size_t from = 0;
  std::vector<size_t> ends = job_ends;
  ends.push_back(size);
  for (size_t j = 0; j < ends.size(); j++) {
    hi::Job job;
    job.data = data.data() + from;
    job.size = ends[j] - from;
    job.start = j == 0;
    job.end = j + 1 == ends.size();
    job.wrapper = hi::kWrapRaw;
    m.jobs.push_back(model.run(job));
    from = ends[j];
  }
  return m;
}

// The specification's tolerance: 3% plus 64 cycles a block
std::string compare_cycles(const Outcome& o, const ModelJobs& m, int blocks, double scale) {
  if (o.jobs.size() != m.jobs.size())
    return format("%zu jobs in the run, %zu in the model", o.jobs.size(), m.jobs.size());
  std::string text;
  for (size_t j = 0; j < o.jobs.size(); j++) {
    uint64_t rtl = o.jobs[j].end - o.jobs[j].first_offer + 1;
    double model = double(m.jobs[j].cycles) * scale;
    double bound = 0.03 * model + 64.0 * std::max(1, blocks);
    if (std::abs(double(rtl) - model) > bound)
      text += format("%sjob %zu: %llu cycles, model %.0f (bound %.0f)", text.empty() ? "" : "; ", j,
                     (unsigned long long)rtl, model, bound);
  }
  return text;
}

// Per-token cycles against the model's trace. The ports show a token's push
// only when the FIFO was empty before it: it then reaches the head in the
// cycle after its push. Every pop is seen, and the harness copier takes
// tokens by the model's rule, so pops compare one for one. Each token may be
// late by the RTL's uncounted cycles listed in Engine timing, and never
// early.
struct TokenCycles {
  int tokens = 0, pushes = 0, skipped = 0;
  std::map<int, int> late;  // pop lateness : tokens
  std::string first;
};

#ifdef MODEL_TRACE
void compare_token_cycles(const Outcome& o, const ModelJobs& m, const Reference& ref, int shift,
                          TokenCycles& result) {
  if (m.tokens.size() != o.jobs.size()) {
    if (result.first.empty())
      result.first = format("%zu jobs traced by the model, %zu in the run", m.tokens.size(), o.jobs.size());
    return;
  }
  size_t at_byte = 0;
  for (size_t j = 0; j < o.jobs.size(); j++) {
    const JobRecord& job = o.jobs[j];
    size_t end_bits = 8 * (at_byte + job.bytes);

    // uncounted cycles: the job's first lookup and its retry phase, the
    // stream's start, the registered end of the last job, and a second
    // cycle for each code length symbol read with fewer than 14 bits in
    int allowance = 2 + (j == 0) + (j + 1 == o.jobs.size());
    for (auto& st : ref.steps)
      if (st.step == kClSymbol && st.start >= 8 * at_byte && st.start < end_bits && st.start + 14 > end_bits)
        allowance++;
    at_byte += job.bytes;

    std::vector<const Token*> rtl;
    for (auto& t : o.tokens)
      if (t.job == j) rtl.push_back(&t);
    const auto& model = m.tokens[j];
    size_t r = 0, k = 0, r_out = 0, k_out = 0;
    uint64_t previous_pop = 0;
    bool first = true;
    auto size_of = [](int kind, int count) { return kind == 2 ? 0 : count; };
    while (r < rtl.size() && k < model.size()) {
      const Token& t = *rtl[r];
      const hi::TraceRecord& mt = model[k];
      int rtl_size = size_of(t.kind, t.kind == 0 ? t.count : t.length);
      int model_size = size_of(mt.token, mt.count);
      if (r_out == k_out && t.kind == mt.token && rtl_size == model_size) {
        int extra = t.kind == 2 ? 1 : 0;
        int64_t pop = int64_t(t.pop - job.first_offer) + shift;
        int64_t late = pop - int64_t(mt.pop);
        result.tokens++;
        result.late[int(late)]++;
        std::string what;
        if (late < 0 || late > allowance + extra)
          what = format("popped in cycle %lld, model %llu", (long long)pop, (unsigned long long)mt.pop);
        if (first || t.visible > previous_pop + 1) {
          int64_t push = int64_t(t.visible - job.first_offer) - 1 + shift;
          int64_t push_late = push - int64_t(mt.push);
          result.pushes++;
          if (what.empty() && (push_late < 0 || push_late > allowance + extra))
            what = format("pushed in cycle %lld, model %llu", (long long)push, (unsigned long long)mt.push);
        }
        if (!what.empty() && result.first.empty())
          result.first = format("job %zu token %zu (%s, output byte %zu) %s, allowed 0 to %d late", j, r,
                                token_text(t).c_str(), r_out, what.c_str(), allowance + extra);
        previous_pop = t.pop;
        first = false;
        r_out += rtl_size, k_out += model_size, r++, k++;
      } else if (r_out <= k_out) {
        previous_pop = t.pop;
        first = false;
        r_out += rtl_size, r++, result.skipped++;
      } else {
        k_out += model_size, k++;
      }
    }
    if ((r < rtl.size() && ref.verdict != kDistTooFar) || k < model.size()) {
      if (result.first.empty())
        result.first = format("job %zu: %zu tokens, the model's trace %zu", j, rtl.size(), model.size());
    }
  }
}
#endif

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string manifest, plant, only, dump;
  size_t dump_cut = 0;
  uint32_t seed = 1;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--manifest" && i + 1 < argc) manifest = argv[++i];
    else if (arg == "--plant" && i + 1 < argc) plant = argv[++i];
    else if (arg == "--seed" && i + 1 < argc) seed = uint32_t(std::atoi(argv[++i]));
    else if (arg == "--only" && i + 1 < argc) only = argv[++i];
    else if (arg == "--dump" && i + 1 < argc) dump = argv[++i];
    else if (arg == "--dump-cut" && i + 1 < argc) dump_cut = size_t(std::atol(argv[++i]));
  }
  auto started = std::chrono::steady_clock::now();

  // STREAMS
  std::vector<CaseStream> streams;
  std::string problem;
  if (manifest.empty() || !read_manifest(manifest, streams, problem)) {
    result(false, "streams", "streams", manifest.empty() ? "no --manifest given" : problem);
    std::printf("%d passed, %d failed\n", passed, failed);
    return 1;
  }
  std::map<std::string, Prepared> prepared;
  {
    std::string why;
    for (auto& s : streams) {
      Prepared& p = prepared[s.name];
      p.stream = &s;
      p.zlib = zlib_raw(s.data.data(), s.data.size());
      p.ref = reference_decode(s.data, s.data.size());
      p.intended = error_from_name(s.intended);
      std::string w;
      if (p.zlib.verdict != p.intended)
        w = format("zlib gives %s, the generator meant %s", error_name(p.zlib.verdict), s.intended.c_str());
      else if (p.ref.verdict != p.zlib.verdict)
        w = format("reference gives %s, zlib %s", error_name(p.ref.verdict), error_name(p.zlib.verdict));
      else if (p.zlib.verdict == kOk && p.ref.output != p.zlib.output)
        w = "reference output differs from zlib";
      else if (p.ref.output.size() > p.zlib.output.size() ||
               !std::equal(p.ref.output.begin(), p.ref.output.end(), p.zlib.output.begin()))
        w = "reference output is not a prefix of zlib's";
      if (!w.empty()) why += (why.empty() ? "" : "; ") + s.name + ": " + w;
    }
    result(why.empty(), "reference", "reference decode agrees with zlib",
           why.empty() ? format("%zu streams", streams.size()) : why);
  }
  auto with_case = [&](const std::string& group) {
    std::vector<Prepared*> list;
    for (auto& s : streams)
      if (s.group == group) list.push_back(&prepared[s.name]);
    return list;
  };
  auto find = [&](const std::string& name) -> Prepared* {
    auto it = prepared.find(name);
    return it == prepared.end() ? nullptr : &it->second;
  };

  // PLANTED FAULTS
  // Each one breaks the expectation of one check, which must then fail.
  std::set<std::string> plants, uncounted;
  {
    std::stringstream list(plant);
    std::string part;
    while (std::getline(list, part, ',')) plants.insert(part);
  }
  for (auto& kind : plants) {
    if (kind == "token") {
      for (auto& t : find("kinds_dynamic_fixed")->ref.tokens)
        if (t.kind == 0 && !t.stored) {
          t.bytes[0] ^= 1;
          break;
        }
      std::printf("planted: first literal of kinds_dynamic_fixed flipped\n");
    } else if (kind == "error") {
      find("err_after_match")->ref.verdict = kBadDistCode;
      std::printf("planted: err_after_match expected to end with BAD_DIST_CODE\n");
    } else if (kind == "leftover") {
      find("err_after_match")->ref.end_bit += 8;
      std::printf("planted: last consumed bit of err_after_match moved a byte on\n");
    } else if (kind == "drain") {
      std::printf("planted: one byte more expected out at every drained break\n");
    } else if (kind == "cycles") {
      std::printf("planted: model job cycles scaled by 0.8, token cycles taken 3 early\n");
    } else if (kind == "coverage") {
      for (auto& [name, p] : prepared)
        if (p.stream->group == "totals" || p.stream->group == "sub") uncounted.insert(name);
      std::printf("planted: entries of the totals and sub streams left out of the coverage\n");
    } else {
      result(false, "plant", "planted fault", "unknown kind " + kind);
    }
  }
  double model_scale = plants.count("cycles") ? 0.8 : 1.0;
  int token_shift = plants.count("cycles") ? -3 : 0;
  size_t drain_bias = plants.count("drain") ? 1 : 0;

  Bench bench;
  Coverage everything;
  std::map<int, int> error_codes;
  std::vector<std::pair<std::string, int>> dynamic_latency;
  std::vector<std::pair<std::string, int>> last_bit_latency;
  std::map<int, int> formula_offsets;
  int formula_blocks = 0;
  std::vector<std::string> cycle_notes;
  int cycle_runs = 0, cycle_misses = 0;
  std::vector<Prepared*> all;
  for (auto& s : streams) all.push_back(&prepared[s.name]);

  // One run and its checks: the first failure, empty if none. The steps of
  // a passing run count towards `cover` and the union of all runs.
  auto run_checked = [&](Prepared& p, const Feed& feed, Coverage* cover, Outcome* keep = nullptr) {
    const std::vector<uint8_t>& data = p.stream->data;
    size_t size = feed.size ? std::min(feed.size, data.size()) : data.size();
    Reference cut_ref;
    const Reference* ref = &p.ref;
    if (size < data.size()) {
      cut_ref = reference_decode(data, size);
      ref = &cut_ref;
      ZlibResult z = zlib_raw(data.data(), size);
      // a truncated stream gives up to two literals fewer than zlib's partial output
      if (z.verdict != cut_ref.verdict || cut_ref.output.size() > z.output.size() ||
          cut_ref.output.size() + 2 < z.output.size() ||
          !std::equal(cut_ref.output.begin(), cut_ref.output.end(), z.output.begin()))
        return format("reference of the first %zu bytes: %s and %zu bytes, zlib %s and %zu bytes", size,
                      error_name(cut_ref.verdict), cut_ref.output.size(), error_name(z.verdict), z.output.size());
    }
    Outcome o = bench.run(data, feed);
    std::string why = check_run(o, *ref);

    // Every break that waited for the drain must find every token out
    // whose bits were in.
    for (size_t k = 0; k < o.breaks.size() && why.empty(); k++) {
      const BreakRecord& b = o.breaks[k];
      if (!b.drained || b.over) continue;
      size_t want = committed_output(p.ref, 8 * b.bytes) + drain_bias;
      if (b.output != want)
        why = format("%zu bytes out when the input stopped at byte %zu (%s), expected %zu", b.output, b.bytes,
                     cut_label(p.ref, 8 * b.bytes).c_str(), want);
    }
    if (why.empty() && !feed.resume_after_take && o.starved_at_breaks < int(o.breaks.size()))
      why = "starved not raised at a break";
    if (why.empty()) {
      if (!uncounted.count(p.stream->name)) {
        if (cover) cover->add_steps(*ref);
        everything.add_steps(*ref);
      }
      if (o.error) error_codes[o.error]++;
    }
    if (keep) *keep = o;
    return why;
  };

  // Cycles of each job against the model's, and of each token against the
  // model's trace, for runs that the model can time: the input at full rate
  // and every job boundary waiting for the drain
  TokenCycles token_cycles;
  int token_runs = 0, token_misses = 0, token_whole = 0, token_split = 0, token_first_of_job = 0;
  std::vector<std::string> token_notes;
  auto check_cycles = [&](Prepared& p, const Feed& feed, const Outcome& o) -> ModelJobs {
    std::vector<size_t> ends;
    for (auto& b : feed.breaks)
      if (b.job) ends.push_back(b.at);
    size_t size = feed.size ? std::min(feed.size, p.stream->data.size()) : p.stream->data.size();
    ModelJobs m = model_run(p.stream->data, size, ends);
    cycle_runs++;
#ifdef MODEL_TRACE
    // A side-by-side listing for diagnosis: the model's records in order,
    // each token with the run's cycles
    if (p.stream->name == dump && (dump_cut ? ends == std::vector<size_t>{dump_cut} : ends.empty())) {
      size_t k = 0, job = 0;
      uint64_t origin = o.jobs[0].first_offer;
      for (auto& r : m.records) {
        if (r.type == hi::TraceRecord::kJob) {
          origin = o.jobs[std::min(job, o.jobs.size() - 1)].first_offer;
          std::printf("dump job %zu from byte %llu, cycle 0 is the run's cycle %llu\n", job,
                      (unsigned long long)r.job_start, (unsigned long long)origin);
          job++;
        }
        if (r.type == hi::TraceRecord::kRead)
          std::printf("dump read %llu commit %lld %s table %d %s bit %llu total %d held %llu\n",
                      (unsigned long long)r.read, (long long)r.commit, r.fast ? "fast" : "slow", r.table,
                      hi::trace_kind_name(r.table, r.kind), (unsigned long long)r.bit, r.total,
                      (unsigned long long)r.held);
        else if (r.type == hi::TraceRecord::kBlock)
          std::printf("dump block type %d header %llu tables %llu build %llu first %llu\n", r.block_type,
                      (unsigned long long)r.header, (unsigned long long)r.tables, (unsigned long long)r.build,
                      (unsigned long long)r.first);
        else if (r.type == hi::TraceRecord::kToken) {
          std::string rtl = "-";
          if (k < o.tokens.size())
            rtl = format("%s visible %llu pop %llu", token_text(o.tokens[k]).c_str(),
                         (unsigned long long)(o.tokens[k].visible - origin), (unsigned long long)(o.tokens[k].pop - origin));
          std::printf("dump token %zu model push %llu pop %llu | run %s\n", k, (unsigned long long)r.push,
                      (unsigned long long)r.pop, rtl.c_str());
          k++;
        }
      }
      for (size_t b = 0; b < o.take_cycle.size(); b++)
        if (b == 0 || o.take_cycle[b] != o.take_cycle[b - 1])
          std::printf("dump take byte %zu in the run's cycle %llu\n", b, (unsigned long long)o.take_cycle[b]);
    }
#endif
    std::string c = compare_cycles(o, m, std::max<int>(1, int(p.ref.blocks.size())), model_scale);
    if (!c.empty()) {
      cycle_misses++;
      if (cycle_notes.size() < 12) cycle_notes.push_back(p.stream->name + " " + c);
    }
#ifdef MODEL_TRACE
    TokenCycles one;
    compare_token_cycles(o, m, size < p.stream->data.size() ? reference_decode(p.stream->data, size) : p.ref,
                         token_shift, one);
    token_runs++;
    token_cycles.tokens += one.tokens;
    token_cycles.pushes += one.pushes;
    token_cycles.skipped += one.skipped;
    for (auto& [late, n] : one.late) token_cycles.late[late] += n;
    if (!one.first.empty()) {
      token_misses++;
      std::string where;
      for (auto& b : feed.breaks) where += format(" cut at %zu", b.at);
      if (token_notes.size() < 8) token_notes.push_back(p.stream->name + where + ": " + one.first);
      (where.empty() ? token_whole : token_split)++;
      token_first_of_job += one.first.find(" token 0 ") != std::string::npos;
    }
#endif
    return m;
  };

  auto run_case = [&](const std::string& check, const std::string& title,
                      const std::function<std::string(std::string&)>& body) {
    if (!only.empty()) {
      bool wanted = false;
      std::stringstream list(only);
      std::string part;
      while (std::getline(list, part, ','))
        wanted |= check == part || title.find(part) != std::string::npos;
      if (!wanted) return;
    }
    std::string detail;
    std::string why = body(detail);
    result(why.empty(), check, title, why.empty() ? detail : why);
  };

  auto note = [](std::string& text, const std::string& what) {
    if (std::count(text.begin(), text.end(), ';') < 4) text += (text.empty() ? "" : "; ") + what;
  };

  auto feeds_under_pressure = [&](uint32_t base) {
    std::vector<Feed> feeds(4);
    feeds[0].ready = Ready::kHeld, feeds[0].held_low = 60, feeds[0].held_high = 2;
    feeds[1].ready = Ready::kHeld, feeds[1].held_low = 300, feeds[1].held_high = 30;
    feeds[2].ready = Ready::kRandom, feeds[2].low_chance = 0.85;
    feeds[3].ready = Ready::kRandom, feeds[3].low_chance = 0.4, feeds[3].in_stall = 0.2;
    for (size_t i = 0; i < feeds.size(); i++) feeds[i].seed = base + uint32_t(i);
    return feeds;
  };

  // Cut points of a stream, each with the step that waits on it
  auto cut_points = [&](Prepared& p, size_t every_after, size_t from_byte) {
    std::vector<size_t> cuts;
    size_t n = p.stream->data.size();
    for (size_t c = 1; c < n; c++)
      if (c < every_after || (c - every_after) % 4 == 0)
        if (c >= from_byte) cuts.push_back(c);
    return cuts;
  };

  // Runs each cut as a pause inside the job and as a job boundary, and
  // counts the cuts by the step that waits on them.
  auto sweep = [&](Prepared& p, const std::vector<size_t>& cuts, Coverage& cover, std::string& why,
                   std::map<std::string, std::set<int>>& modes, bool cycles) {
    int runs = 0;
    for (size_t c : cuts) {
      std::string label = cut_label(p.ref, 8 * c);
      for (int mode = 0; mode < 2; mode++) {
        Feed feed;
        feed.seed = seed + uint32_t(c);
        feed.breaks.push_back({c, mode == 1});
        Outcome o;
        std::string w = run_checked(p, feed, &cover, &o);
        runs++;
        if (!w.empty()) {
          note(why, format("%s cut at byte %zu %s (%s): %s", p.stream->name.c_str(), c,
                           mode ? "between jobs" : "inside a job", label.c_str(), w.c_str()));
          continue;
        }
        cover.cuts[label]++;
        modes[label].insert(mode);
        if (mode == 1 && cycles) check_cycles(p, feed, o);
      }
    }
    return runs;
  };

  auto require_cuts = [](const std::vector<std::string>& names, const std::map<std::string, std::set<int>>& modes) {
    std::string text;
    for (auto& n : names) {
      auto it = modes.find(n);
      if (it == modes.end() || it->second.size() < 2) text += (text.empty() ? "" : ", ") + n;
    }
    return text;
  };

  auto cut_summary = [](const Coverage& cover) {
    std::string text;
    for (auto& [label, n] : cover.cuts) text += format("%s%s %d", text.empty() ? "" : ", ", label.c_str(), n);
    return text;
  };

  // TOKENS AND STATUS AT FULL RATE
  run_case("full_rate", "every stream at full rate, tokens and status", [&](std::string& detail) {
    std::string why;
    for (Prepared* p : all) {
      Feed feed;
      feed.seed = seed;
      Outcome o;
      std::string w = run_checked(*p, feed, nullptr, &o);
      if (!w.empty()) {
        note(why, p->stream->name + ": " + w);
        continue;
      }
      ModelJobs m = check_cycles(*p, feed, o);

      // The latency from the header's last bit starts at the later of the
      // cycle that takes that bit and the block's header cycle. The core
      // takes a beat only when its window has room, so the byte's arrival is
      // counted at 8 bytes a cycle, as in Engine timing. The ports do not
      // show the header cycle, so the model's is taken, and without a trace
      // only the stream's first block is measured.
      std::vector<uint64_t> headers;
#ifdef MODEL_TRACE
      for (auto& r : m.records)
        if (r.type == hi::TraceRecord::kBlock && r.block_type == 2) headers.push_back(r.header);
#endif
      size_t dynamic = 0;
      std::vector<const RefBlock*> coded;
      for (auto& b : p->ref.blocks)
        if (b.type == 1 || b.type == 2) coded.push_back(&b);
      for (size_t k = 0; k < o.latencies.size() && k < coded.size(); k++) {
        if (coded[k]->type != 2) continue;
        int measured = int(o.latencies[k].table_ready - o.latencies[k].block_start);
        dynamic_latency.push_back({p->stream->name, measured});
        size_t last_byte = (coded[k]->data_bit - 1) / 8;
        size_t d = dynamic++;
        if (d >= headers.size() && coded[k] != &p->ref.blocks[0]) continue;
        uint64_t from = o.jobs[0].first_offer + last_byte / 8;
        if (d < headers.size()) from = std::max(from, o.jobs[0].first_offer + headers[d]);
        last_bit_latency.push_back({p->stream->name, int(o.latencies[k].table_ready - from)});
        formula_offsets[measured - (24 + std::max(coded[k]->litlen_codes, coded[k]->dist_codes) + 512)]++;
        formula_blocks++;
      }
    }
    detail = format("%zu streams", all.size());
    return why;
  });

  // ENTRY KINDS UNDER A FULL TOKEN FIFO
  run_case("full_fifo", "every entry kind under a full token FIFO", [&](std::string& detail) {
    std::string why;
    Coverage cover;
    int runs = 0, burst = 0;
    for (Prepared* p : all) {
      const std::string& g = p->stream->group;
      if (g != "kinds" && g != "tail" && g != "sub" && p->stream->name != "totals_litlen") continue;
      for (const Feed& feed : feeds_under_pressure(seed + 100)) {
        Outcome o;
        std::string w = run_checked(*p, feed, &cover, &o);
        runs++;
        burst = std::max(burst, o.longest_burst);
        if (!w.empty()) note(why, p->stream->name + ": " + w);
      }
    }
    std::string missing = cover.missing({"LIT1", "LIT2", "LIT3", "LIT long", "LEN", "LEN long", "PAIR", "DIST",
                                         "DIST long", "EOB", "SUB lit/len", "SUB distance", "ERR lit/len",
                                         "ERR distance"}, cover.kinds);
    if (why.empty() && !missing.empty()) why = "no run passed with " + missing;
    if (why.empty() && burst < kFifoDepth) why = format("the FIFO never gave %d tokens back to back after a hold", kFifoDepth);
    std::string kinds;
    for (auto& [k, n] : cover.kinds) kinds += format("%s%s %d", kinds.empty() ? "" : ", ", k.c_str(), n);
    detail = format("%d runs, longest burst after a hold %d tokens; entries %s", runs, burst, kinds.c_str());
    return why;
  });

  // INPUT RUNNING DRY (D2)
  std::vector<std::pair<Prepared*, size_t>> offset_cuts;
  run_case("input_dry",
           "input running dry inside each entry kind, inside a job and between jobs (D2)", [&](std::string& detail) {
    std::string why;
    Coverage cover;
    std::map<std::string, std::set<int>> modes;
    int runs = 0;
    for (const char* name : {"kinds_dynamic_fixed", "tail_mixed", "tail_lengths", "tail_pairs", "sub_chain",
                             "totals_litlen", "abc_fit"}) {
      Prepared* p = find(name);
      if (!p) {
        note(why, std::string(name) + " missing");
        continue;
      }
      Prepared& stream = *p;
      size_t header = stream.ref.blocks.empty() ? 0 : stream.ref.blocks[0].data_bit / 8;
      runs += sweep(stream, cut_points(stream, 400, header), cover, why, modes, true);
    }
    // one cut of each kind for the offset sweep below
    std::set<std::string> taken;
    Prepared* kinds = find("kinds_dynamic_fixed");
    for (size_t c = 1; kinds && c < kinds->stream->data.size(); c++) {
      std::string label = cut_label(kinds->ref, 8 * c);
      if (taken.insert(label).second) offset_cuts.push_back({kinds, c});
    }
    std::string missing = require_cuts({"inside a literal run", "after a length alone", "inside a paired entry",
                                        "inside a distance code", "inside distance extra bits",
                                        "inside a long lit/len code", "inside a long distance code",
                                        "inside an end of block"}, modes);
    if (why.empty() && !missing.empty()) why = "no passing cut in both modes " + missing;
    detail = format("%d runs; cuts %s", runs, cut_summary(cover).c_str());
    return why;
  });

  // JOB CUT INSIDE A HEADER
  run_case("header_cut", "job cut inside a header and mid-block", [&](std::string& detail) {
    std::string why;
    Coverage cover;
    std::map<std::string, std::set<int>> modes;
    int runs = 0;
    for (const char* name : {"headers", "blocks", "fixed_reuse"}) {
      Prepared* p = find(name);
      if (!p) {
        note(why, std::string(name) + " missing");
        continue;
      }
      runs += sweep(*p, cut_points(*p, 260, 1), cover, why, modes, true);
    }
    std::string missing = require_cuts({"block header fields", "code length code lengths", "code length symbols",
                                        "stored LEN and NLEN", "stored data", "inside a literal run"}, modes);
    if (why.empty() && !missing.empty()) why = "no passing cut in both modes " + missing;
    detail = format("%d runs; cuts %s", runs, cut_summary(cover).c_str());
    return why;
  });

  // BEAT AT EVERY OFFSET AFTER A STARVED LOOKUP (D4)
  run_case("beat_offset", "a beat at every cycle offset after a starved lookup (D4)", [&](std::string& detail) {
    std::string why;
    Prepared* p = find("abc_fit");
    if (!p || !p->stream->marks.count("cut")) return std::string("abc_fit or its cut missing");
    size_t cut = size_t(p->stream->marks.at("cut"));

    // The case must be real: 'a' alone at the seven last bits, and 'a','c'
    // in nine bits once the bits after the cut read as zero.
    const Step* a = nullptr;
    for (auto& s : p->ref.steps)
      if (s.step == kLookup && s.start == 8 * cut - 7) a = &s;
    std::vector<uint8_t> zeroed(p->stream->data.begin(), p->stream->data.begin() + cut);
    zeroed.resize(p->stream->data.size(), 0);
    Reference z = reference_decode(zeroed, zeroed.size());
    const Step* ac = nullptr;
    for (auto& s : z.steps)
      if (s.step == kLookup && s.start == 8 * cut - 7) ac = &s;
    if (!a || a->kind != kLit || a->count != 1 || a->total != 3 || p->ref.tokens[a->token].bytes[0] != 'a')
      return format("no LIT 'a' of 3 bits at bit %zu", 8 * cut - 7);
    if (!ac || ac->kind != kLit || ac->count != 2 || ac->total != 9 || z.tokens[ac->token].bytes[1] != 'c')
      return std::string("the zero-filled lookup is not 'a','c' of 9 bits");

    // The token check must reject a decoder that commits 'a','c'.
    std::vector<Token> wrong;
    for (int k = 0; k <= ac->token; k++) {
      Token t;
      t.kind = z.tokens[k].kind;
      t.bytes = z.tokens[k].bytes;
      t.count = int(t.bytes.size());
      t.length = z.tokens[k].length;
      t.distance = z.tokens[k].distance;
      wrong.push_back(t);
    }
    std::string rejected = compare_tokens(wrong, p->ref);
    if (rejected.empty()) return std::string("the token check takes 'a','c' for 'a'");

    int runs = 0;
    for (int mode = 0; mode < 4; mode++)
      for (int offset = 0; offset <= 12; offset++) {
        Feed feed;
        feed.seed = seed + offset;
        feed.breaks.push_back({cut, mode % 2 == 1});
        feed.resume_delay = offset;
        feed.resume_after_starved = mode < 2;
        feed.resume_after_take = mode >= 2;
        std::string w = run_checked(*p, feed, nullptr);
        runs++;
        if (!w.empty())
          note(why, format("offset %d after the %s, %s: %s", offset, mode < 2 ? "wait" : "last beat",
                           mode % 2 ? "between jobs" : "inside a job", w.c_str()));
      }
    for (auto& [stream, c] : offset_cuts)
      for (int offset = 0; offset <= 10; offset++) {
        Feed feed;
        feed.seed = seed + offset;
        feed.breaks.push_back({c, false});
        feed.resume_delay = offset;
        feed.resume_after_starved = true;
        std::string w = run_checked(*stream, feed, nullptr);
        runs++;
        if (!w.empty())
          note(why, format("%s cut at byte %zu (%s), offset %d: %s", stream->stream->name.c_str(), c,
                           cut_label(stream->ref, 8 * c).c_str(), offset, w.c_str()));
      }
    detail = format("%d runs, 'a','b','c' cut at byte %zu and %zu other cuts; 'a','c' is rejected (%s)", runs, cut,
                    offset_cuts.size(), rejected.c_str());
    return why;
  });

  // ONE LOOKUP EVERY TWO CYCLES NEAR THE END OF THE INPUT (D3)
  run_case("slow_lookup", "one lookup every two cycles near the end of the input (D3)", [&](std::string& detail) {
    std::string why;
    int runs = 0;
    std::vector<Prepared*> slow = with_case("tail");
    slow.push_back(find("kinds_dynamic_fixed"));
    for (Prepared* p : slow) {
      std::vector<Feed> feeds = feeds_under_pressure(seed + 200);
      feeds.push_back(Feed());
      // beats of one or two bytes keep the window below 71 bits throughout
      for (int beat : {1, 2}) {
        Feed trickle;
        trickle.beat_max = beat;
        trickle.seed = seed + 210 + beat;
        feeds.push_back(trickle);
      }
      for (const Feed& feed : feeds) {
        std::string w = run_checked(*p, feed, nullptr);
        runs++;
        if (!w.empty()) note(why, p->stream->name + ": " + w);
      }
      // the input ends, or pauses, with the window holding the last entries
      size_t n = p->stream->data.size();
      for (size_t c = n > 24 ? n - 24 : 1; c < n; c++)
        for (int offset = 0; offset < 3; offset++) {
          Feed feed;
          feed.seed = seed + uint32_t(c);
          feed.breaks.push_back({c, false});
          feed.resume_delay = offset;
          feed.resume_after_starved = true;
          std::string w = run_checked(*p, feed, nullptr);
          runs++;
          if (!w.empty()) note(why, format("%s paused at byte %zu, offset %d: %s", p->stream->name.c_str(), c, offset, w.c_str()));
        }
    }
    detail = format("%d runs", runs);
    return why;
  });

  // SUB ENTRIES BACK TO BACK
  run_case("sub_chain", "SUB entries back to back", [&](std::string& detail) {
    std::string why;
    Coverage cover;
    Prepared* p = find("sub_chain");
    if (!p) return std::string("sub_chain missing");
    std::vector<Feed> feeds = feeds_under_pressure(seed + 300);
    feeds.push_back(Feed());
    for (const Feed& feed : feeds) {
      std::string w = run_checked(*p, feed, &cover);
      if (!w.empty()) note(why, w);
    }
    std::string missing = cover.missing({"SUB then SUB, lit/len", "SUB then SUB, lit/len and distance"}, cover.other);
    if (why.empty() && !missing.empty()) why = "no " + missing;
    detail = format("%zu runs, %d lit/len SUB pairs, %d lit/len and distance", feeds.size(),
                    cover.other["SUB then SUB, lit/len"], cover.other["SUB then SUB, lit/len and distance"]);
    return why;
  });

  // END OF BLOCK INTO EACH HEADER
  run_case("block_order", "end of block into stored, fixed and dynamic headers", [&](std::string& detail) {
    std::string why;
    std::set<std::string> seen;
    static const char* names[] = {"stored", "fixed", "dynamic"};
    for (Prepared* p : with_case("blocks")) {
      std::vector<Feed> feeds = feeds_under_pressure(seed + 400);
      feeds.push_back(Feed());
      for (const Feed& feed : feeds) {
        std::string w = run_checked(*p, feed, nullptr);
        if (!w.empty()) note(why, p->stream->name + ": " + w);
      }
      if (!why.empty()) continue;
      for (size_t b = 1; b < p->ref.blocks.size(); b++)
        seen.insert(std::string(names[p->ref.blocks[b - 1].type]) + " into " + names[p->ref.blocks[b].type]);
    }
    std::string missing;
    for (const char* from : {"fixed", "dynamic"})
      for (const char* to : {"stored", "fixed", "dynamic"}) {
        std::string t = std::string(from) + " into " + to;
        if (!seen.count(t)) missing += (missing.empty() ? "" : ", ") + t;
      }
    if (why.empty() && !missing.empty()) why = "no " + missing;
    std::string list;
    for (auto& t : seen) list += (list.empty() ? "" : ", ") + t;
    detail = list;
    return why;
  });

  // BIT COUNTS
  run_case("bit_counts",
           "every bit count from 1 to 28, 13-bit distance extras, 258-byte matches", [&](std::string& detail) {
    std::string why;
    Prepared* p = find("totals_far");
    if (!p) return std::string("totals_far missing");
    std::vector<Feed> feeds = feeds_under_pressure(seed + 500);
    feeds.push_back(Feed());
    for (const Feed& feed : feeds) {
      std::string w = run_checked(*p, feed, nullptr);
      if (!w.empty()) note(why, w);
    }
    int far_fixed = 0, far_dynamic = 0, long_matches = 0;
    for (auto& s : p->ref.steps)
      if (s.step == kLookup && s.kind == kDist && s.token >= 0 && p->ref.tokens[s.token].distance == 32768) {
        int type = p->ref.blocks[s.block].type;
        if (type == 1 && s.total == 18) far_fixed++;
        if (type == 2 && s.total == 28) far_dynamic++;
      }
    for (auto& t : p->ref.tokens) long_matches += t.kind == 1 && t.length == 258;
    std::string missing;
    for (int total = 1; total <= 28; total++)
      if (!everything.totals.count(total)) missing += format("%s%d", missing.empty() ? "" : " ", total);
    if (why.empty() && !missing.empty()) why = "no passing entry of " + missing + " bits";
    if (why.empty() && (!far_fixed || !far_dynamic || long_matches < 4))
      why = format("totals_far has %d fixed and %d dynamic 32 KB distances, %d 258-byte matches", far_fixed,
                   far_dynamic, long_matches);
    detail = format("totals 1 to 28 seen; 29 to 31 cannot occur (widest entry: 15-bit distance code and 13 extra "
                    "bits); 32 KB distance %d fixed of 18 bits, %d dynamic of 28 bits; %d matches of 258",
                    far_fixed, far_dynamic, long_matches);
    return why;
  });

  // ERRORS
  run_case("errors", "every error in zlib's order", [&](std::string& detail) {
    std::string why;
    int runs = 0;
    std::map<int, int> seen;
    for (Prepared* p : all) {
      if (p->intended == kOk) continue;
      std::vector<Feed> feeds = feeds_under_pressure(seed + 600);
      feeds.push_back(Feed());
      for (size_t c = 1; c < p->stream->data.size(); c += 7) {
        Feed feed;
        feed.breaks.push_back({c, (c / 7) % 2 == 1});
        feeds.push_back(feed);
      }
      for (const Feed& feed : feeds) {
        Outcome o;
        std::string w = run_checked(*p, feed, nullptr, &o);
        runs++;
        if (!w.empty()) note(why, p->stream->name + ": " + w);
        else seen[o.error]++;
      }
    }
    std::string missing;
    for (int code = 1; code <= 11; code++)
      if (!seen.count(code)) missing += format("%s%s", missing.empty() ? "" : ", ", error_name(code));
    if (why.empty() && !missing.empty()) why = "no passing run ended with " + missing;
    std::string list;
    for (auto& [code, n] : seen) list += format("%s%s %d", list.empty() ? "" : ", ", error_name(code), n);
    detail = format("%d runs: %s", runs, list.c_str());
    return why;
  });

  // TRUNCATED STREAMS
  run_case("truncated", "TRUNCATED: the stream's last job ends inside each step", [&](std::string& detail) {
    std::string why;
    std::map<std::string, int> toggling;
    Coverage cover;
    int runs = 0;
    for (const char* name : {"kinds_dynamic_fixed", "blocks", "headers", "tail_mixed", "tail_lengths", "abc_fit"}) {
      Prepared* p = find(name);
      if (!p) continue;
      size_t n = p->stream->data.size();
      for (size_t c = 1; c < n; c += c < 200 ? 1 : 5) {
        Feed feed;
        feed.size = c;
        feed.seed = seed + uint32_t(c);
        Outcome o;
        std::string w = run_checked(*p, feed, &cover, &o);
        runs++;
        if (!w.empty()) note(why, format("%s ends at byte %zu (%s): %s", name, c, cut_label(p->ref, 8 * c).c_str(), w.c_str()));
        else cover.cuts[cut_label(p->ref, 8 * c)]++;
        if (o.starved && o.starved_low) toggling[cut_label(p->ref, 8 * c)]++;
      }
    }
    std::string missing = cover.missing({"block header fields", "code length code lengths", "code length symbols",
                                         "stored LEN and NLEN", "stored data", "inside a literal run",
                                         "inside a length", "after a length alone", "inside a distance code",
                                         "inside distance extra bits", "inside a paired entry"}, cover.cuts);
    if (why.empty() && !missing.empty()) why = "no passing end " + missing;
    std::string low;
    for (auto& [label, n] : toggling) low += format("%s%s %d", low.empty() ? "" : ", ", label.c_str(), n);
    detail = format("%d runs; ends %s; starved low again after the first wait: %s", runs, cut_summary(cover).c_str(),
                    low.empty() ? "never" : low.c_str());
    return why;
  });

  // ZLIB STREAMS
  run_case("zlib_streams",
           "zlib streams with input stalls, short beats and token back-pressure", [&](std::string& detail) {
    std::string why;
    int runs = 0;
    for (Prepared* p : with_case("zlib")) {
      Feed feed;
      feed.seed = seed + 700;
      feed.ready = Ready::kRandom;
      feed.low_chance = 0.4;
      feed.in_stall = 0.3;
      feed.beat_max = 7;
      std::string w = run_checked(*p, feed, nullptr);
      runs++;
      if (!w.empty()) note(why, p->stream->name + ": " + w);
      Feed split;
      split.seed = seed + 701;
      for (size_t c = 500; c < p->stream->data.size(); c += 1499) split.breaks.push_back({c, true});
      Outcome o;
      w = run_checked(*p, split, nullptr, &o);
      runs++;
      if (!w.empty()) note(why, p->stream->name + " in jobs: " + w);
      else check_cycles(*p, split, o);
    }
    detail = format("%d runs", runs);
    return why;
  });

  // TABLE-READY LATENCY (R4)
  run_case("table_ready",
           "table-ready latency of every dynamic block: the build formula, and 1,500 cycles from the header's last bit (R4)",
           [&](std::string& detail) {
    int most = 0, latest = 0;
    std::string where, latest_where;
    for (auto& [stream, cycles] : dynamic_latency)
      if (cycles > most) most = cycles, where = stream;
    for (auto& [stream, cycles] : last_bit_latency)
      if (cycles > latest) latest = cycles, latest_where = stream;
    std::string offsets;
    for (auto& [offset, blocks] : formula_offsets) offsets += format(" %+d:%d", offset, blocks);
    detail = format("%d blocks, build at most %d cycles (%s), offset from the formula:blocks%s; %zu blocks from the "
                    "header's last bit, at most %d cycles (%s), limit %d", formula_blocks, most, where.c_str(),
                    offsets.c_str(), last_bit_latency.size(), latest, latest_where.c_str(), kTableReadyLimit);
    if (formula_blocks == 0 || last_bit_latency.empty()) return std::string("no dynamic block measured");
    if (latest > kTableReadyLimit) return detail;
    if (formula_offsets.size() != 1 || formula_offsets.begin()->first != 0) return detail;
    bool worst = false, plain = false;
    for (auto& [stream, cycles] : dynamic_latency) worst |= stream == "headers" && cycles == 24 + 286 + 512;
    for (auto& [stream, cycles] : last_bit_latency) plain |= stream == "header_latency";
    if (!worst || !plain) return std::string("the worst code set or the header without repeats was not measured");
    return std::string();
  });

  // FIXED CODE KEPT (R20)
  run_case("fixed_kept", "fixed code built once and kept in the idle set (R20)", [&](std::string& detail) {
    Prepared* p = find("fixed_reuse");
    if (!p) return std::string("fixed_reuse missing");
    Outcome o;
    std::string why = run_checked(*p, Feed(), nullptr, &o);
    if (!why.empty()) return why;
    std::vector<int> cycles;
    for (auto& l : o.latencies) cycles.push_back(int(l.table_ready - l.block_start));
    int dynamic = 24 + std::max(p->ref.blocks[1].litlen_codes, p->ref.blocks[1].dist_codes) + 512;
    detail = format("%zu builds:", cycles.size());
    for (int c : cycles) detail += format(" %d", c);
    if (cycles.size() != 3 || cycles[0] != 24 + 288 + 512 || cycles[1] != dynamic || cycles[2] > 1)
      return detail + format(", expected 824, %d and at most 1", dynamic);
    return std::string();
  });

  // TRAILER
  run_case("trailer", "trailer after the final block, zlib and gzip", [&](std::string& detail) {
    Prepared* p = find("zlib_text_6");
    if (!p) return std::string("zlib_text_6 missing");
    std::string why;
    const std::vector<uint8_t>& out = p->zlib.output;
    uint32_t adler = uint32_t(adler32(1, out.data(), uInt(out.size())));
    uint32_t crc = uint32_t(crc32(0, out.data(), uInt(out.size())));
    for (int wrapper : {1, 2}) {
      std::vector<uint8_t> data = p->stream->data;
      uint64_t want = 0;
      std::vector<uint8_t> tail;
      if (wrapper == 1) {
        tail = {uint8_t(adler >> 24), uint8_t(adler >> 16), uint8_t(adler >> 8), uint8_t(adler)};
      } else {
        for (int i = 0; i < 4; i++) tail.push_back(uint8_t(crc >> (8 * i)));
        for (int i = 0; i < 4; i++) tail.push_back(uint8_t(out.size() >> (8 * i)));
      }
      for (size_t i = 0; i < tail.size(); i++) want |= uint64_t(tail[i]) << (8 * i);
      data.insert(data.end(), tail.begin(), tail.end());
      Feed feed;
      feed.wrapper = wrapper;
      Outcome o = bench.run(data, feed);
      std::string w;
      if (!o.done || o.trailer_pulses != 1) w = describe(o) + format(", %d trailer pulses", o.trailer_pulses);
      else if (o.trailer != want) w = format("trailer %016llx, expected %016llx", (unsigned long long)o.trailer,
                                             (unsigned long long)want);
      else if (o.output != out) w = "output differs from zlib";
      if (!w.empty()) note(why, (wrapper == 1 ? "zlib: " : "gzip: ") + w);
    }
    detail = "trailer bytes in order, byte 0 in bits 7:0";
    return why;
  });

  // STREAMS BACK TO BACK
  run_case("back_to_back",
           "streams back to back without reset, a third cut by a flush first", [&](std::string& detail) {
    std::string why;
    int count = 0, flushes = 0;
    std::mt19937 rng(seed + 800);
    for (Prepared* p : all) {
      if (p->intended != kOk || !why.empty()) continue;
      Feed feed;
      feed.reset = false;
      if (count % 3 == 1) {
        Feed cut = feed;
        cut.flush_at = 1 + rng() % 900;
        Outcome o = bench.run(p->stream->data, cut);
        if (o.flushed) flushes++;
      }
      std::string w = run_checked(*p, feed, nullptr);
      if (!w.empty()) note(why, p->stream->name + ": " + w);
      count++;
    }
    if (why.empty() && !flushes) why = "no run was cut by a flush";
    detail = format("%d streams, %d flushes", count, flushes);
    return why;
  });

  // CYCLES
  run_case("job_cycles", "job cycles against the model within 3% and 64 cycles a block", [&](std::string& detail) {
    detail = format("%d runs", cycle_runs);
    if (cycle_runs == 0) return std::string("no run compared");
    if (cycle_misses == 0) return std::string();
    std::string text = format("%d of %d runs outside the bound", cycle_misses, cycle_runs);
    for (auto& n : cycle_notes) text += "; " + n;
    return text;
  });
#ifdef MODEL_TRACE
  run_case("token_cycles",
           "token cycles against the model's trace, within the RTL's uncounted cycles", [&](std::string& detail) {
    int early = 0, later = 0, most = 0, least = 0;
    std::string late;
    for (auto& [d, n] : token_cycles.late) {
      if (d < 0) early += n;
      else if (d > 4) later += n;
      else late += format(" %+d:%d", d, n);
      most = std::max(most, d), least = std::min(least, d);
    }
    late = format("pop lateness:tokens <0:%d%s >4:%d, from %d to %+d", early, late.c_str(), later, least, most);
    detail = format("%d runs, %d tokens (%d pushes seen), %d not paired, %s", token_runs, token_cycles.tokens,
                    token_cycles.pushes, token_cycles.skipped, late.c_str());
    if (token_runs == 0) return std::string("no run compared");
    if (token_misses == 0) return std::string();
    std::string text = format("%d of %d runs outside the allowance (%d whole, %d in jobs, %d at a job's first token)",
                              token_misses, token_runs, token_whole, token_split, token_first_of_job);
    for (auto& n : token_notes) text += "; " + n;
    return text + "; " + late;
  });
  // The comparison itself, on tokens made from the model's own trace: every
  // token must pair, on time.
  run_case("token_compare", "token cycle comparison on the model's own trace", [&](std::string& detail) {
    TokenCycles own;
    int runs = 0;
    for (Prepared* p : all) {
      size_t n = p->stream->data.size();
      std::vector<size_t> ends;
      if (n > 64 && p->intended == kOk) ends = {n / 3, 2 * n / 3};
      ModelJobs m = model_run(p->stream->data, n, ends);
      Outcome o;
      size_t from = 0;
      for (size_t j = 0; j < m.tokens.size(); j++) {
        JobRecord job;
        job.first_offer = 5000 * (j + 1);
        job.bytes = (j < ends.size() ? ends[j] : n) - from;
        from += job.bytes;
        o.jobs.push_back(job);
        uint64_t previous_pop = 0;
        for (auto& mt : m.tokens[j]) {
          Token t;
          t.kind = mt.token;
          t.count = mt.token == 0 ? mt.count : 0;
          t.length = mt.token == 1 ? mt.count : 0;
          t.distance = int(mt.distance);
          t.pop = job.first_offer + mt.pop;
          t.visible = job.first_offer + std::max(mt.push + 1, previous_pop + 1);
          t.job = j;
          previous_pop = mt.pop;
          o.tokens.push_back(t);
        }
      }
      compare_token_cycles(o, m, p->ref, token_shift, own);
      runs++;
    }
    std::string late;
    for (auto& [d, n] : own.late) late += format(" %+d:%d", d, n);
    detail = format("%d runs, %d tokens, %d pushes seen, lateness:tokens%s", runs, own.tokens, own.pushes, late.c_str());
    if (!own.first.empty()) return own.first;
    if (own.late.size() != 1 || own.late.begin()->first != 0 || own.skipped) return detail;
    return std::string();
  });
#else
  run_case("token_cycles",
           "token cycles against the model's trace, within the RTL's uncounted cycles", [&](std::string&) {
    return std::string("the model built here gives no trace");
  });
#endif

  std::printf("%.1f s\n", std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count());
  std::printf("%llu cycles simulated\n", (unsigned long long)bench.total_cycles);
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
