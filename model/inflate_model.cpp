#include "inflate_model.h"

#include <algorithm>
#include <cstring>
#include <stdexcept>

#include "checksum.h"
#include "engine_timing.h"

namespace hi {

namespace {

using namespace timing;

constexpr uint8_t kCodeLengthOrder[19] = {16, 17, 18, 0, 8,  7, 9,  6, 10, 5,
                                          11, 4,  12, 3, 13, 2, 14, 1, 15};
constexpr size_t kWindowBytes = 32768;
constexpr int kMaxCodes = 286 + 30;

struct ErrorName {
  int code;
  const char* name;
};

constexpr ErrorName kErrorNames[] = {
    {kOk, "OK"},
    {kBadBlockType, "BAD_BLOCK_TYPE"},
    {kBadStoredLen, "BAD_STORED_LEN"},
    {kTooManySymbols, "TOO_MANY_SYMBOLS"},
    {kBadCodeLengthSet, "BAD_CL_SET"},
    {kBadRepeat, "BAD_REPEAT"},
    {kBadLitLenSet, "BAD_LITLEN_SET"},
    {kBadDistSet, "BAD_DIST_SET"},
    {kMissingEob, "MISSING_EOB"},
    {kBadLitLenCode, "BAD_LITLEN_CODE"},
    {kBadDistCode, "BAD_DIST_CODE"},
    {kDistTooFar, "DIST_TOO_FAR"},
    {kBadHeaderCheck, "BAD_HEADER_CHECK"},
    {kBadMethod, "BAD_METHOD"},
    {kBadWindow, "BAD_WINDOW"},
    {kNeedDict, "NEED_DICT"},
    {kBadDataCheck, "BAD_DATA_CHECK"},
    {kBadLengthCheck, "BAD_LENGTH_CHECK"},
    {kBadGzipFlags, "BAD_GZIP_FLAGS"},
    {kBadHeaderCrc, "BAD_HEADER_CRC"},
    {kTruncated, "TRUNCATED"},
    {kOutputLimit, "OUTPUT_LIMIT"},
    {kStreamFailed, "STREAM_FAILED"},
    {kLinkError, "LINK_ERROR"},
    {kResetError, "RESET_ERROR"},
    {kBadDescriptor, "BAD_DESCRIPTOR"},
};

enum class Phase {
  kZlibHeader,
  kZlibDictionary,
  kGzipMagic,
  kGzipMethod,
  kGzipTime,
  kGzipSystem,
  kGzipExtraLength,
  kGzipExtra,
  kGzipName,
  kGzipComment,
  kGzipHeaderCrc,
  kBlockHeader,
  kCodeLengthLengths,
  kCodeLengths,
  kStoredLength,
  kStoredCopy,
  kSymbols,
  kDistance,
  kTrailerCheck,
  kTrailerLength,
  kDone,
};

enum class Step { kNext, kWait, kStop };

// Code lengths as inflate accepts them: complete, or a single 1-bit code
// where `allow_single` holds, or no code at all.
bool lengths_valid(const uint8_t* lengths, int count, bool allow_single) {
  int per_length[16] = {};
  int longest = 0;
  for (int s = 0; s < count; s++) {
    per_length[lengths[s]]++;
    longest = std::max<int>(longest, lengths[s]);
  }
  if (longest == 0) return true;
  int left = 1;
  for (int l = 1; l <= 15; l++) {
    left = (left << 1) - per_length[l];
    if (left < 0) return false;
  }
  return left == 0 || (allow_single && longest == 1);
}

uint32_t mask(int bits) { return (1u << bits) - 1; }

}  // namespace

const char* error_name(int code) {
  for (const auto& e : kErrorNames)
    if (e.code == code) return e.name;
  return "UNKNOWN";
}

int error_from_name(const std::string& name) {
  for (const auto& e : kErrorNames)
    if (name == e.name) return e.code;
  return -1;
}

const char* wrapper_name(int wrapper) {
  switch (wrapper) {
    case kWrapRaw: return "raw";
    case kWrapZlib: return "zlib";
    case kWrapGzip: return "gzip";
  }
  return "reserved";
}

int wrapper_from_name(const std::string& name) {
  if (name == "raw") return kWrapRaw;
  if (name == "zlib") return kWrapZlib;
  if (name == "gzip") return kWrapGzip;
  return -1;
}

const char* trace_kind_name(int table, int kind) {
  static const char* const literal[] = {"LIT", "LEN", "PAIR", "EOB", "SUB", "ERR", "?", "?"};
  static const char* const distance[] = {"DIST", "?", "?", "?", "SUB", "ERR", "?", "?"};
  bool literal_table = table == kTraceLitLen || table == kTraceLitLenLong;
  return (literal_table ? literal : distance)[kind & 7];
}

// TRACE LINES
//   job <first byte> <bytes> <last job 0|1>
//   block <header cycle> stored|fixed|dynamic <tables> <build cycles> <first read>
//   read <cycle> <commit cycle, - for a failed fit> fast|slow <table> <kind> <bit> <total> <held>
//   token <push cycle> <pop cycle> LITS <bytes> | MATCH <length> <distance> | END
// A block's tables cycle is the one after its last header step, where a build
// starts, and its first read is the earliest read of its first lookup (0 for a
// stored block). The table is litlen, dist, litlen-long or dist-long, bit is
// the stream bit of the lookup's first bit, and held counts the bits of the
// select cycle's window from that window's start.
void write_trace_line(std::ostream& out, const TraceRecord& t) {
  static const char* const tables[] = {"litlen", "dist", "litlen-long", "dist-long"};
  static const char* const blocks[] = {"stored", "fixed", "dynamic", "reserved"};
  switch (t.type) {
    case TraceRecord::kJob:
      out << "job " << t.job_start << " " << t.job_bytes << " " << int(t.last_job) << "\n";
      break;
    case TraceRecord::kBlock:
      out << "block " << t.header << " " << blocks[t.block_type & 3] << " " << t.tables << " "
          << t.build << " " << t.first << "\n";
      break;
    case TraceRecord::kRead:
      out << "read " << t.read << " ";
      if (t.commit < 0)
        out << "-";
      else
        out << t.commit;
      out << " " << (t.fast ? "fast" : "slow") << " " << tables[t.table & 3] << " "
          << trace_kind_name(t.table, t.kind) << " " << t.bit << " " << t.total << " " << t.held
          << "\n";
      break;
    case TraceRecord::kToken:
      out << "token " << t.push << " " << t.pop << " ";
      if (t.token == kTokenLits)
        out << "LITS " << t.count;
      else if (t.token == kTokenMatch)
        out << "MATCH " << t.count << " " << t.distance;
      else
        out << "END";
      out << "\n";
      break;
  }
}

struct InflateModel::State {
  ModelConfig config;
  std::ostream* dump = nullptr;
  int dumped_sets = 0;

  // STREAM
  bool open = false;
  bool failed = false;
  bool done = false;
  int wrapper = kWrapRaw;
  Phase phase = Phase::kBlockHeader;
  bool last_block = false;

  // INPUT
  std::vector<uint8_t> input;  // unconsumed bytes, then 8 zero bytes
  uint64_t input_base = 0;     // stream offset of input[0]
  uint64_t input_end = 0;
  uint64_t bit = 0;            // stream bit offset of the decoder
  uint64_t job_start = 0;
  uint64_t job_end = 0;
  uint32_t out_limit = 0;
  bool last_job = false;

  // WRAPPER
  uint32_t gzip_flags = 0;
  Crc32 header_crc;
  uint32_t extra_left = 0;

  // DYNAMIC HEADER
  int litlen_codes = 0;
  int dist_codes = 0;
  int code_length_codes = 0;
  bool code_length_empty = false;
  uint8_t code_length_symbol[128];
  uint8_t code_length_bits[128];
  uint8_t lengths[kMaxCodes];
  int have = 0;

  // BLOCK
  uint32_t stored_left = 0;
  int match_length = 0;

  // TABLES
  TableSet sets[2];
  int active = -1;
  std::unique_ptr<TableSet> fixed_set;

  // OUTPUT
  std::vector<uint8_t> history;  // up to 32 KB of window, then this job's output
  size_t job_output_start = 0;
  size_t checked = 0;            // history bytes folded into the check
  uint64_t total_out = 0;
  Crc32 crc;
  Adler32 adler;

  // CYCLES, counted from the job's first cycle
  static constexpr int kTokenRing = 2 * kTokenFifoDepth;
  uint64_t decoder_free = 0;  // cycle after the decoder's last step
  uint64_t next_read = 0;     // earliest read of the next lookup
  uint64_t copier_free = 0;
  uint64_t framing_done = 0;
  uint64_t header_cycle = 0;  // of the current block, 0 when it began in an earlier job
  uint64_t push_cycle[kTokenRing] = {};
  uint64_t pop_cycle[kTokenRing] = {};
  uint64_t tokens = 0;
  int64_t last_read = -1;      // cycle of the latest read
  bool carried = false;        // the job began with a lookup left waiting by the previous job
  uint64_t last_read_bit = 0;  // and the first bit of its entry

  TraceSink trace;

  JobResult* result = nullptr;
  int error = kOk;
  uint64_t error_bit = 0;
  bool ended_here = false;

  // INPUT ACCESS
  uint64_t peek() const {
    size_t at = (bit >> 3) - input_base;
    uint64_t v;
    std::memcpy(&v, input.data() + at, 8);
    return v >> (bit & 7);
  }

  uint8_t byte_at(uint64_t offset) const { return input[offset - input_base]; }

  // WINDOW
  // First cycle whose window holds the bits up to `end_bit`
  uint64_t arrival(uint64_t end_bit) const {
    if (end_bit <= job_start * 8) return 0;
    uint64_t last = (end_bit + 7) / 8 - 1;
    return (last - job_start) / kInputBytesPerCycle + kWindowDelayCycles;
  }

  // Stream bit at which the window of `cycle` ends
  uint64_t window_end(uint64_t cycle) const {
    uint64_t taken = cycle < uint64_t(kWindowDelayCycles) ? 0 : cycle + 1 - kWindowDelayCycles;
    return 8 * (job_start + std::min<uint64_t>(job_end - job_start, taken * kInputBytesPerCycle));
  }

  // Cycle in which the byte holding the bit before `end_bit` was taken
  uint64_t taken(uint64_t end_bit) const {
    uint64_t at = arrival(end_bit);
    return at < uint64_t(kWindowDelayCycles) ? 0 : at - kWindowDelayCycles;
  }

  // False when the job holds too few bits. Bits past the job's end read as zero.
  bool ready(uint64_t end_bit, uint64_t floor, uint64_t& cycle) const {
    if ((end_bit + 7) / 8 > job_end) return false;
    cycle = std::max(floor, arrival(end_bit));
    return true;
  }

  // TOKENS
  // Tokens queued at the start of `cycle`, and the cycle in which the oldest of them leaves
  int queued(uint64_t cycle, uint64_t* oldest_pop = nullptr) const {
    int count = 0;
    uint64_t from = tokens > uint64_t(kTokenRing) ? tokens - kTokenRing : 0;
    if (from > 0 && pop_cycle[from % kTokenRing] >= cycle)
      throw std::logic_error("more tokens queued than the FIFO holds");
    for (uint64_t k = from; k < tokens; k++) {
      int slot = k % kTokenRing;
      if (push_cycle[slot] >= cycle || pop_cycle[slot] < cycle) continue;
      if (count++ == 0 && oldest_pop) *oldest_pop = pop_cycle[slot];
    }
    return count;
  }

  // First cycle from `cycle` in which a token may be pushed, or a lookup read.
  // A lookup read in the cycle before pushes its tokens in this one, so it
  // counts as queued.
  uint64_t token_room(uint64_t cycle, bool lookup) const {
    for (;;) {
      uint64_t oldest = cycle;
      int ahead = lookup && last_read >= 0 && uint64_t(last_read) + 1 == cycle;
      int count = queued(cycle, &oldest);
      if (count + ahead < kTokenFifoDepth) return cycle;
      cycle = count < kTokenFifoDepth ? cycle + 1 : std::max(cycle + 1, oldest + 1);
    }
  }

  // A lookup's tokens always find room, because its read waited for it
  uint64_t push(uint64_t cycle, uint64_t copier_cycles, int kind, int count, uint32_t distance,
                bool may_wait) {
    uint64_t at = token_room(cycle, false);
    if (at != cycle && !may_wait) throw std::logic_error("token FIFO full at a lookup's push");
    uint64_t pop = std::max(at + 1, copier_free);
    copier_free = pop + copier_cycles;
    push_cycle[tokens % kTokenRing] = at;
    pop_cycle[tokens % kTokenRing] = pop;
    tokens++;
    result->tokens++;
    if (trace) {
      TraceRecord t;
      t.type = TraceRecord::kToken;
      t.push = at;
      t.pop = pop;
      t.token = kind;
      t.count = count;
      t.distance = distance;
      trace(t);
    }
    return at;
  }

  // LOOKUPS
  struct Read {
    uint64_t read = 0;
    uint64_t commit = 0;
    bool fast = false;
    bool fits = false;
  };

  int index_bits() const { return config.format.litlen_index_bits; }

  // Stream bit that the select window must hold for `entry` at `start` to fit
  uint64_t fit_end(uint64_t entry, int table, uint64_t start, int root_bits) const {
    int kind = entry_kind(entry);
    uint64_t end = start + entry_total(entry);
    bool literal_table = table == kTraceLitLen || table == kTraceLitLenLong;
    if (kind == kSub || (literal_table && (kind == kLit || kind == kLen))) {
      uint64_t index = start + root_bits;
      if (last_job) index = std::min(index, 8 * job_end);
      end = std::max(end, index);
    }
    return end;
  }

  Read read_once(uint64_t floor, uint64_t start, uint64_t need, int table, uint64_t entry) {
    Read x;
    x.read = token_room(floor, true);
    uint64_t select = x.read - 1;
    uint64_t from = last_read >= 0 && uint64_t(last_read) == select ? last_read_bit : start;
    uint64_t end = window_end(select);
    uint64_t held = end > from ? end - from : 0;
    x.fast = held >= uint64_t(fast_window_bits(index_bits()));
    x.fits = end >= need;
    if (x.fast && !x.fits) throw std::logic_error("fast lookup past its window");
    x.commit = x.fast ? x.read : x.read + kFitTestCycles;
    last_read = x.read;
    last_read_bit = start;
    if (trace) {
      TraceRecord t;
      t.type = TraceRecord::kRead;
      t.read = x.read;
      t.commit = x.fits ? int64_t(x.commit) : -1;
      t.fast = x.fast;
      t.table = table;
      t.kind = entry_kind(entry);
      t.bit = start;
      t.total = entry_total(entry);
      t.held = held;
      trace(t);
    }
    return x;
  }

  // Reads the lookup at `bit` until it commits; false when its bits run past
  // the job. A failed long entry is read again from its root entry.
  bool lookup(int table, uint64_t root, uint64_t leaf, int root_bits, Read& done) {
    uint64_t start = bit;
    bool sub = entry_kind(root) == kSub;
    int long_table = table == kTraceLitLen ? kTraceLitLenLong : kTraceDistLong;
    uint64_t root_need = fit_end(root, table, start, root_bits);
    uint64_t leaf_need = sub ? fit_end(leaf, long_table, start, root_bits) : root_need;
    if ((std::max(root_need, leaf_need) + 7) / 8 > job_end) return false;

    // A failed lookup is read again once its select window would hold it.
    // A lookup left waiting by the previous job has been retried all along,
    // so it is read in the first cycle in which it fits.
    uint64_t floor = next_read;
    if (carried) floor = std::max(floor, arrival(root_need) + 1);
    carried = false;
    for (;;) {
      Read first = read_once(floor, start, root_need, table, root);
      if (!first.fits) {
        floor = std::max(first.read + kFitTestCycles + 1, arrival(root_need) + 1);
        continue;
      }
      if (!sub) {
        done = first;
        return true;
      }
      Read second = read_once(first.read + 1 + kSubAddressCycles, start, leaf_need, long_table, leaf);
      if (second.fits) {
        done = second;
        return true;
      }
      floor = std::max(second.read + kFitTestCycles + 1, arrival(leaf_need) + 1);
    }
  }

  void trace_block(int type, uint64_t tables, uint64_t build) {
    if (!trace) return;
    TraceRecord t;
    t.type = TraceRecord::kBlock;
    t.header = header_cycle;
    t.block_type = type;
    t.tables = tables;
    t.build = build;
    t.first = type == 0 ? 0 : next_read;
    t.litlen_codes = type == 2 ? litlen_codes : kFixedLitLenCodes;
    t.dist_codes = type == 2 ? dist_codes : kFixedDistCodes;
    trace(t);
  }

  size_t job_output() const { return history.size() - job_output_start; }

  // Cuts the bytes at the job's output limit; false when it was reached
  bool room(size_t& count) {
    if (out_limit == 0 || job_output() + count <= out_limit) return true;
    count = out_limit - job_output();
    return false;
  }

  Step fail(int code, uint64_t cycle) {
    error = code;
    error_bit = bit;
    framing_done = std::max(framing_done, cycle + 1);
    return Step::kStop;
  }

  void fold() {
    const uint8_t* from = history.data() + checked;
    size_t count = history.size() - checked;
    if (wrapper == kWrapZlib)
      adler.update(from, count);
    else
      crc.update(from, count);
    checked = history.size();
  }

  uint32_t check_value() const { return wrapper == kWrapZlib ? adler.value() : crc.value(); }

  void reset_stream(int new_wrapper) {
    open = true;
    failed = false;
    done = false;
    wrapper = new_wrapper;
    phase = wrapper == kWrapZlib   ? Phase::kZlibHeader
            : wrapper == kWrapGzip ? Phase::kGzipMagic
                                   : Phase::kBlockHeader;
    last_block = false;
    input.assign(8, 0);
    input_base = input_end = bit = 0;
    header_crc = Crc32();
    active = -1;
    sets[0].fixed = sets[1].fixed = false;
    history.clear();
    checked = 0;
    total_out = 0;
    crc = Crc32();
    adler = Adler32();
  }

  // TABLE SETS
  void built(const TableSet& set) {
    result->table_builds++;
    result->long_entries = std::max(result->long_entries, set.long_litlen_used + set.long_dist_used);
    result->long_litlen_entries = std::max(result->long_litlen_entries, set.long_litlen_used);
    result->long_dist_entries = std::max(result->long_dist_entries, set.long_dist_used);
    if (dump) dump_table_set(*dump, set, dumped_sets++);
  }

  // Returns the build cycles, 0 when a set holds the fixed code
  uint64_t use_fixed(uint64_t cycle) {
    if (kReuseFixedTables)
      for (int s = 0; s < 2; s++)
        if (sets[s].fixed) {
          active = s;
          return 0;
        }
    if (!fixed_set) {
      uint8_t fixed[kFixedLitLenCodes + kFixedDistCodes];
      std::fill(fixed, fixed + 144, 8);
      std::fill(fixed + 144, fixed + 256, 9);
      std::fill(fixed + 256, fixed + 280, 7);
      std::fill(fixed + 280, fixed + 288, 8);
      std::fill(fixed + 288, fixed + 320, 5);
      fixed_set = std::make_unique<TableSet>(build_table_set(
          fixed, kFixedLitLenCodes, kFixedDistCodes, true, config.format));
    }
    active = active < 0 ? 0 : 1 - active;
    sets[active] = *fixed_set;
    uint64_t build = build_cycles(kFixedLitLenCodes, kFixedDistCodes, config.format.litlen_index_bits);
    decoder_free = cycle + build;
    result->build_cycles += build;
    built(sets[active]);
    return build;
  }

  void block_done(uint64_t cycle) {
    if (!last_block) {
      phase = Phase::kBlockHeader;
      return;
    }
    uint64_t at = push(cycle, kCopierTokenCycles, kTokenEnd, 0, 0, true);
    decoder_free = std::max(decoder_free, at + 1);
    if (wrapper == kWrapRaw) {
      phase = Phase::kDone;
    } else {
      bit = (bit + 7) & ~uint64_t(7);
      phase = Phase::kTrailerCheck;
    }
  }

  // OUTPUT
  Step literals(const uint8_t* bytes, size_t count, uint64_t cycle) {
    bool fits = room(count);
    history.insert(history.end(), bytes, bytes + count);
    total_out += count;
    return fits ? Step::kNext : fail(kOutputLimit, cycle);
  }

  // The decode core stops at a distance beyond the output in the match's commit cycle
  Step match(int length, uint32_t distance, uint64_t push_at, uint64_t commit) {
    if (distance > total_out) return fail(kDistTooFar, commit);
    uint64_t at = push(push_at, (length + kCopyBytesPerCycle - 1) / kCopyBytesPerCycle, kTokenMatch,
                       length, distance, false);
    size_t count = length;
    bool fits = room(count);
    for (size_t i = 0; i < count; i++) {
      uint8_t byte = history[history.size() - distance];
      history.push_back(byte);
    }
    total_out += count;
    return fits ? Step::kNext : fail(kOutputLimit, at);
  }

  // STEPS
  Step step();
  Step wrapper_step();
  Step header_step();
  Step code_lengths_step();
  Step stored_step();
  Step symbol_step();
  Step distance_step();
  Step trailer_step();
};

Step InflateModel::State::wrapper_step() {
  uint64_t t;
  uint64_t at = bit / 8;
  switch (phase) {
    case Phase::kZlibHeader: {
      if (!ready(bit + 16, decoder_free, t)) return Step::kWait;
      decoder_free = t;
      uint8_t cmf = byte_at(at), flg = byte_at(at + 1);
      bit += 16;
      if ((cmf * 256 + flg) % 31) return fail(kBadHeaderCheck, t);
      if ((cmf & 15) != 8) return fail(kBadMethod, t);
      if ((cmf >> 4) + 8 > 15) return fail(kBadWindow, t);
      phase = (flg & 0x20) ? Phase::kZlibDictionary : Phase::kBlockHeader;
      return Step::kNext;
    }
    case Phase::kZlibDictionary:
      if (!ready(bit + 32, decoder_free, t)) return Step::kWait;
      bit += 32;
      return fail(kNeedDict, t);
    case Phase::kGzipMagic: {
      if (!ready(bit + 16, decoder_free, t)) return Step::kWait;
      decoder_free = t;
      uint8_t id1 = byte_at(at), id2 = byte_at(at + 1);
      header_crc.update(&input[at - input_base], 2);
      bit += 16;
      if (id1 != 0x1f || id2 != 0x8b) return fail(kBadHeaderCheck, t);
      phase = Phase::kGzipMethod;
      return Step::kNext;
    }
    case Phase::kGzipMethod: {
      if (!ready(bit + 16, decoder_free, t)) return Step::kWait;
      decoder_free = t;
      uint8_t method = byte_at(at);
      gzip_flags = byte_at(at + 1);
      header_crc.update(&input[at - input_base], 2);
      bit += 16;
      if (method != 8) return fail(kBadMethod, t);
      if (gzip_flags & 0xe0) return fail(kBadGzipFlags, t);
      phase = Phase::kGzipTime;
      return Step::kNext;
    }
    case Phase::kGzipTime:
    case Phase::kGzipSystem: {
      int bytes = phase == Phase::kGzipTime ? 4 : 2;
      if (!ready(bit + 8 * bytes, decoder_free, t)) return Step::kWait;
      decoder_free = t;
      header_crc.update(&input[at - input_base], bytes);
      bit += 8 * bytes;
      phase = phase == Phase::kGzipTime ? Phase::kGzipSystem : Phase::kGzipExtraLength;
      return Step::kNext;
    }
    case Phase::kGzipExtraLength:
      if (gzip_flags & 0x04) {
        if (!ready(bit + 16, decoder_free, t)) return Step::kWait;
        decoder_free = t;
        extra_left = byte_at(at) | (byte_at(at + 1) << 8);
        header_crc.update(&input[at - input_base], 2);
        bit += 16;
      }
      phase = Phase::kGzipExtra;
      return Step::kNext;
    case Phase::kGzipExtra: {
      if (gzip_flags & 0x04) {
        // The extra field passes as it arrives, so a job may end inside it
        uint64_t count = std::min<uint64_t>(extra_left, job_end - at);
        if (count) {
          header_crc.update(&input[at - input_base], count);
          bit += 8 * count;
          extra_left -= count;
          decoder_free = std::max(decoder_free, arrival(bit));
        }
        if (extra_left) return Step::kWait;
      }
      phase = Phase::kGzipName;
      return Step::kNext;
    }
    case Phase::kGzipName:
    case Phase::kGzipComment: {
      uint32_t flag = phase == Phase::kGzipName ? 0x08 : 0x10;
      if (gzip_flags & flag) {
        uint64_t end = at;
        bool terminated = false;
        while (end < job_end && !terminated) terminated = byte_at(end++) == 0;
        if (end > at) {
          header_crc.update(&input[at - input_base], end - at);
          bit = end * 8;
          decoder_free = std::max(decoder_free, arrival(bit));
        }
        if (!terminated) return Step::kWait;
      }
      phase = phase == Phase::kGzipName ? Phase::kGzipComment : Phase::kGzipHeaderCrc;
      return Step::kNext;
    }
    case Phase::kGzipHeaderCrc:
      if (gzip_flags & 0x02) {
        if (!ready(bit + 16, decoder_free, t)) return Step::kWait;
        decoder_free = t;
        uint32_t stored = byte_at(at) | (byte_at(at + 1) << 8);
        bit += 16;
        if (stored != (header_crc.value() & 0xffff)) return fail(kBadHeaderCrc, t);
      }
      phase = Phase::kBlockHeader;
      return Step::kNext;
    default:
      throw std::logic_error("wrapper step in a deflate phase");
  }
}

Step InflateModel::State::header_step() {
  carried = false;
  uint64_t t;
  if (!ready(bit + 3, decoder_free, t)) return Step::kWait;
  uint64_t v = peek();
  int type = (v >> 1) & 3;
  if (type == 2 && !ready(bit + 17, decoder_free, t)) return Step::kWait;
  result->blocks++;
  last_block = v & 1;
  header_cycle = t;
  decoder_free = t + kBlockHeaderCycles;
  switch (type) {
    case 0:
      bit += 3;
      trace_block(0, decoder_free, 0);
      phase = Phase::kStoredLength;
      return Step::kNext;
    case 1: {
      bit += 3;
      uint64_t build = use_fixed(t + kBlockHeaderCycles);
      next_read = decoder_free + kBlockStartCycles;
      trace_block(1, t + kBlockHeaderCycles, build);
      phase = Phase::kSymbols;
      return Step::kNext;
    }
    case 2:
      bit += 17;
      litlen_codes = 257 + ((v >> 3) & 31);
      dist_codes = 1 + ((v >> 8) & 31);
      code_length_codes = 4 + ((v >> 13) & 15);
      if (litlen_codes > 286 || dist_codes > 30) return fail(kTooManySymbols, t);
      phase = Phase::kCodeLengthLengths;
      return Step::kNext;
    default:
      bit += 3;
      return fail(kBadBlockType, t);
  }
}

Step InflateModel::State::code_lengths_step() {
  carried = false;
  uint64_t t;
  if (phase == Phase::kCodeLengthLengths) {
    if (!ready(bit + 3 * code_length_codes, decoder_free, t)) return Step::kWait;
    uint64_t v = peek();
    uint8_t cl[19] = {};
    for (int i = 0; i < code_length_codes; i++) cl[kCodeLengthOrder[i]] = (v >> (3 * i)) & 7;
    bit += 3 * code_length_codes;
    decoder_free = t + kCodeLengthLengthsCycles + kCodeLengthTableCycles;
    if (!lengths_valid(cl, 19, false)) return fail(kBadCodeLengthSet, t);

    // An all-zero code length code passes in inflate and reads every
    // length as 0 from one bit, so the model does the same.
    code_length_empty = std::all_of(cl, cl + 19, [](uint8_t l) { return l == 0; });
    if (!code_length_empty) {
      int per_length[8] = {};
      for (uint8_t l : cl) per_length[l]++;
      per_length[0] = 0;
      uint32_t next[8] = {}, value = 0;
      for (int l = 1; l <= 7; l++) {
        next[l] = value;
        value = (value + per_length[l]) << 1;
      }
      for (int s = 0; s < 19; s++) {
        int l = cl[s];
        if (!l) continue;
        uint32_t code = next[l]++, reversed = 0;
        for (int i = 0; i < l; i++) reversed |= ((code >> i) & 1) << (l - 1 - i);
        for (uint32_t fill = reversed; fill < 128; fill += 1u << l) {
          code_length_symbol[fill] = s;
          code_length_bits[fill] = l;
        }
      }
    }
    have = 0;
    phase = Phase::kCodeLengths;
    return Step::kNext;
  }

  uint64_t v = peek();
  int symbol = code_length_empty ? 0 : code_length_symbol[v & 127];
  int length = code_length_empty ? 1 : code_length_bits[v & 127];
  int extra = symbol == 16 ? 2 : symbol == 17 ? 3 : symbol == 18 ? 7 : 0;
  if (!ready(bit + length + extra, decoder_free, t)) return Step::kWait;
  bit += length + extra;
  decoder_free = t + kCodeLengthSymbolCycles;
  int total = litlen_codes + dist_codes;
  if (symbol < 16) {
    lengths[have++] = symbol;
  } else {
    if (symbol == 16 && have == 0) return fail(kBadRepeat, t);
    int value = symbol == 16 ? lengths[have - 1] : 0;
    int count = symbol == 16 ? 3 + ((v >> length) & 3)
                : symbol == 17 ? 3 + ((v >> length) & 7)
                               : 11 + ((v >> length) & 127);
    if (have + count > total) return fail(kBadRepeat, t);
    std::fill(lengths + have, lengths + have + count, value);
    have += count;
  }
  if (have < total) return Step::kNext;

  // HEADER COMPLETE
  if (lengths[256] == 0) return fail(kMissingEob, t);
  if (!lengths_valid(lengths, litlen_codes, true)) return fail(kBadLitLenSet, t);
  if (!lengths_valid(lengths + litlen_codes, dist_codes, true)) return fail(kBadDistSet, t);
  active = active < 0 ? 0 : 1 - active;
  sets[active] = build_table_set(lengths, litlen_codes, dist_codes, false, config.format);
  uint32_t build = build_cycles(litlen_codes, dist_codes, config.format.litlen_index_bits);
  decoder_free = t + kCodeLengthSymbolCycles + build;
  next_read = decoder_free + kBlockStartCycles;

  // Table-ready latency runs from the header's last bit, or from the header
  // cycle when the decoder comes to the block after that bit was taken
  uint64_t from = std::max(header_cycle, taken(bit));
  result->table_ready.push_back(uint32_t(decoder_free - from));
  result->table_build.push_back(build);
  result->build_cycles += build;
  built(sets[active]);
  trace_block(2, t + kCodeLengthSymbolCycles, build);
  phase = Phase::kSymbols;
  return Step::kNext;
}

Step InflateModel::State::stored_step() {
  carried = false;
  uint64_t t;
  if (phase == Phase::kStoredLength) {
    uint64_t aligned = (bit + 7) & ~uint64_t(7);
    if (!ready(aligned + 32, decoder_free, t)) return Step::kWait;
    uint64_t at = aligned / 8;
    uint32_t length = byte_at(at) | (byte_at(at + 1) << 8);
    uint32_t inverse = byte_at(at + 2) | (byte_at(at + 3) << 8);
    bit = aligned + 32;
    decoder_free = t + kStoredHeaderCycles;
    if (length != (~inverse & 0xffff)) return fail(kBadStoredLen, t);
    stored_left = length;
    if (stored_left == 0) {
      block_done(decoder_free);
      return Step::kNext;
    }
    phase = Phase::kStoredCopy;
    return Step::kNext;
  }

  // Stored bytes pass as they arrive, so a job may end inside the block
  uint64_t at = bit / 8;
  if (at >= job_end) return Step::kWait;
  t = token_room(std::max(decoder_free, arrival(bit + 8)), false);
  uint64_t arrived = window_end(t) / 8;
  size_t count = std::min<uint64_t>({uint64_t(kStoredBytesPerCycle), stored_left, arrived - at});
  t = push(t, kCopierTokenCycles, kTokenLits, int(count), 0, true);
  decoder_free = t + 1;
  bit += 8 * count;
  stored_left -= count;
  Step s = literals(&input[at - input_base], count, t);
  if (s != Step::kNext) return s;
  if (stored_left == 0) block_done(decoder_free);
  return Step::kNext;
}

Step InflateModel::State::symbol_step() {
  const TableSet& set = sets[active];
  int root_bits = set.format.litlen_index_bits;
  uint64_t v = peek();
  uint64_t root = set.litlen[v & mask(root_bits)];
  uint64_t e = root;
  if (entry_kind(root) == kSub)
    e = set.longcode[sub_base(root) + ((v >> root_bits) & mask(sub_width(root)))];

  // How many literals a LIT entry packs depends on the bits after its last
  // code, so the entry waits for the whole index until the stream's last bit
  // is in. A job boundary then never changes the packing.
  Read r;
  if (!lookup(kTraceLitLen, root, e, root_bits, r)) return Step::kWait;
  int total = entry_total(e);
  result->lookups++;
  bit += total;
  decoder_free = r.commit + 1;
  next_read = r.commit + 1 + (total > config.shift_limit_bits);

  // Tokens are pushed from the registered entry, in the cycle after the read
  uint64_t push_at = r.read + 1;
  switch (entry_kind(e)) {
    case kLit: {
      uint8_t bytes[3];
      int count = lit_count(e);
      for (int i = 0; i < count; i++) bytes[i] = lit_byte(e, i);
      uint64_t at = push(push_at, kCopierTokenCycles, kTokenLits, count, 0, false);
      return literals(bytes, count, at);
    }
    case kPair: {
      int dsym = pair_dsym(e);
      uint32_t distance = kDistBase[dsym] + ((v >> pair_doff(e)) & mask(kDistExtra[dsym]));
      return match(pair_length(e), distance, push_at, r.commit);
    }
    case kLen:
      match_length = len_base(e) + ((v >> len_code(e)) & mask(len_extra(e)));
      phase = Phase::kDistance;
      return Step::kNext;
    case kEob:
      block_done(push_at);
      return Step::kNext;
    default:
      return fail(kBadLitLenCode, r.commit);
  }
}

Step InflateModel::State::distance_step() {
  const TableSet& set = sets[active];
  int root_bits = set.format.dist_index_bits;
  uint64_t v = peek();
  uint64_t root = set.dist[v & mask(root_bits)];
  uint64_t e = root;
  if (entry_kind(root) == kSub)
    e = set.longcode[sub_base(root) + ((v >> root_bits) & mask(sub_width(root)))];
  Read r;
  if (!lookup(kTraceDist, root, e, root_bits, r)) return Step::kWait;
  int total = entry_total(e);
  result->lookups++;
  bit += total;
  decoder_free = r.commit + 1;
  next_read = r.commit + 1 + (total > config.shift_limit_bits);
  if (entry_kind(e) == kErr) return fail(kBadDistCode, r.commit);
  uint32_t distance = dist_base_minus_one(e) + 1 + ((v >> dist_code(e)) & mask(dist_extra(e)));
  phase = Phase::kSymbols;
  return match(match_length, distance, r.read + 1, r.commit);
}

Step InflateModel::State::trailer_step() {
  carried = false;
  // The check waits for the END token to leave the copier
  uint64_t t;
  if (!ready(bit + 32, copier_free, t)) return Step::kWait;
  uint64_t at = bit / 8;
  uint32_t word = 0;
  for (int i = 0; i < 4; i++) word |= uint32_t(byte_at(at + i)) << (8 * i);
  bit += 32;
  framing_done = std::max(framing_done, t + 1);
  fold();
  if (phase == Phase::kTrailerCheck) {
    if (wrapper == kWrapZlib) word = __builtin_bswap32(word);
    if (word != check_value()) return fail(kBadDataCheck, t);
    phase = wrapper == kWrapGzip ? Phase::kTrailerLength : Phase::kDone;
    return Step::kNext;
  }
  if (word != uint32_t(total_out)) return fail(kBadLengthCheck, t);
  phase = Phase::kDone;
  return Step::kNext;
}

Step InflateModel::State::step() {
  switch (phase) {
    case Phase::kBlockHeader: return header_step();
    case Phase::kCodeLengthLengths:
    case Phase::kCodeLengths: return code_lengths_step();
    case Phase::kStoredLength:
    case Phase::kStoredCopy: return stored_step();
    case Phase::kSymbols: return symbol_step();
    case Phase::kDistance: return distance_step();
    case Phase::kTrailerCheck:
    case Phase::kTrailerLength: return trailer_step();
    case Phase::kDone:
      done = true;
      ended_here = true;
      framing_done = std::max(framing_done, copier_free);
      return Step::kStop;
    default: return wrapper_step();
  }
}

InflateModel::InflateModel(const ModelConfig& config) : state_(std::make_unique<State>()) {
  state_->config = config;
}

InflateModel::~InflateModel() = default;

void InflateModel::dump_tables_to(std::ostream* out) { state_->dump = out; }

void InflateModel::trace_to(TraceSink sink) { state_->trace = std::move(sink); }

const TableSet* InflateModel::active_tables() const {
  return state_->active < 0 ? nullptr : &state_->sets[state_->active];
}

JobResult InflateModel::run(const Job& job) {
  State& s = *state_;
  JobResult r;
  s.result = &r;
  uint64_t input_cycles = (job.size + kInputBytesPerCycle - 1) / kInputBytesPerCycle;

  // DESCRIPTOR
  if (job.size == 0 || (job.start && (job.wrapper < kWrapRaw || job.wrapper > kWrapGzip))) {
    r.error = kBadDescriptor;
    r.stream_failed = s.failed;
    return r;
  }
  if (job.start) {
    s.reset_stream(job.wrapper);
  } else if (!s.open || s.failed) {
    r.error = kStreamFailed;
    r.stream_failed = true;
    r.check = s.check_value();
    r.cycles = input_cycles;
    if (job.end) s.open = false;
    return r;
  }

  // INPUT
  uint64_t keep = std::min(s.bit / 8, s.input_end);
  s.input.erase(s.input.begin(), s.input.begin() + (keep - s.input_base));
  s.input_base = keep;
  s.input.resize(s.input.size() - 8);
  s.input.insert(s.input.end(), job.data, job.data + job.size);
  s.input.resize(s.input.size() + 8, 0);
  s.job_start = s.input_end;
  s.input_end += job.size;
  s.job_end = s.input_end;
  s.out_limit = job.out_limit;
  s.last_job = job.end;
  s.job_output_start = s.history.size();

  s.decoder_free = s.copier_free = s.framing_done = 0;
  s.header_cycle = 0;
  s.tokens = 0;
  s.last_read = -1;
  s.carried = true;
  s.error = kOk;
  s.ended_here = false;

  // The address of a job's first lookup is selected in cycle 0 at the earliest
  s.next_read = 1;

  if (s.trace) {
    TraceRecord t;
    t.type = TraceRecord::kJob;
    t.job_start = s.job_start;
    t.job_bytes = job.size;
    t.last_job = job.end;
    s.trace(t);
  }

  // DECODE
  if (!s.done) {
    Step step;
    do step = s.step();
    while (step == Step::kNext);
  }

  uint64_t consumed_end = s.job_end;
  if (s.error != kOk) {
    s.failed = true;
    consumed_end = (s.error_bit + 7) / 8;
  } else if (s.ended_here) {
    consumed_end = (s.bit + 7) / 8;
  } else if (s.done) {
    consumed_end = s.job_start;
  } else if (job.end) {
    s.error = kTruncated;
    s.failed = true;
  }
  consumed_end = std::clamp(consumed_end, s.job_start, s.job_end);

  // STATUS
  s.fold();
  r.output.assign(s.history.begin() + s.job_output_start, s.history.end());
  r.error = s.error;
  r.stream_end = s.ended_here && s.error == kOk;
  r.stream_failed = s.failed;
  r.bytes_in = uint32_t(consumed_end - s.job_start);
  r.bytes_out = uint32_t(r.output.size());
  r.check = s.check_value();
  r.cycles = std::max({s.decoder_free, s.copier_free, s.framing_done, input_cycles});
  if (job.end) s.open = false;

  if (s.history.size() > kWindowBytes) {
    size_t drop = s.history.size() - kWindowBytes;
    s.history.erase(s.history.begin(), s.history.begin() + drop);
    s.checked -= drop;
  }
  s.result = nullptr;
  return r;
}

}  // namespace hi
