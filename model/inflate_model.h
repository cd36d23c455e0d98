#pragma once

#include <cstddef>
#include <cstdint>
#include <functional>
#include <memory>
#include <ostream>
#include <string>
#include <vector>

#include "decode_tables.h"
#include "engine_timing.h"

namespace hi {

enum Wrapper : int { kWrapRaw = 0, kWrapZlib = 1, kWrapGzip = 2 };

// Error codes of the interface note
enum ErrorCode : int {
  kOk = 0,
  kBadBlockType = 1,
  kBadStoredLen = 2,
  kTooManySymbols = 3,
  kBadCodeLengthSet = 4,
  kBadRepeat = 5,
  kBadLitLenSet = 6,
  kBadDistSet = 7,
  kMissingEob = 8,
  kBadLitLenCode = 9,
  kBadDistCode = 10,
  kDistTooFar = 11,
  kBadHeaderCheck = 12,
  kBadMethod = 13,
  kBadWindow = 14,
  kNeedDict = 15,
  kBadDataCheck = 16,
  kBadLengthCheck = 17,
  kBadGzipFlags = 18,
  kBadHeaderCrc = 19,
  kTruncated = 20,
  kOutputLimit = 21,
  kStreamFailed = 32,
  kLinkError = 33,
  kResetError = 34,
  kBadDescriptor = 35,
};

const char* error_name(int code);
int error_from_name(const std::string& name);  // -1 when unknown
const char* wrapper_name(int wrapper);
int wrapper_from_name(const std::string& name);  // -1 when unknown

// An entry that consumes more than shift_limit_bits delays the next lookup by a cycle
struct ModelConfig {
  TableFormat format;
  int shift_limit_bits = timing::kShiftLimitBits;
};

struct Job {
  const uint8_t* data = nullptr;
  size_t size = 0;
  bool start = false;
  bool end = false;
  int wrapper = kWrapRaw;
  uint32_t out_limit = 0;  // 0 for no limit
};

struct JobResult {
  std::vector<uint8_t> output;
  int error = kOk;
  bool stream_end = false;
  bool stream_failed = false;
  uint32_t bytes_in = 0;
  uint32_t bytes_out = 0;
  uint32_t check = 0;
  uint64_t cycles = 0;
  std::vector<uint32_t> table_ready;  // per dynamic block, cycles from the header's last bit
  std::vector<uint32_t> table_build;  // per dynamic block, build cycles

  // decode statistics
  uint64_t blocks = 0;
  uint64_t lookups = 0;
  uint64_t tokens = 0;
  uint64_t table_builds = 0;
  uint64_t build_cycles = 0;
  int long_entries = 0;  // most long-table entries a set of this job used
  int long_litlen_entries = 0;
  int long_dist_entries = 0;
};

// DECODE TRACE
enum TraceTable : int { kTraceLitLen = 0, kTraceDist = 1, kTraceLitLenLong = 2, kTraceDistLong = 3 };
enum TraceToken : int { kTokenLits = 0, kTokenMatch = 1, kTokenEnd = 2 };

// Cycles are counted from the job's first cycle and bits from the stream's
// first bit. A read whose fit test fails has commit -1, and its kind and
// total are those of the entry that its address gives once the bits are in.
struct TraceRecord {
  enum Type { kJob, kBlock, kRead, kToken } type = kJob;

  // kJob
  uint64_t job_start = 0;  // stream offset of the job's first byte
  uint64_t job_bytes = 0;
  bool last_job = false;

  // kBlock
  uint64_t header = 0;  // header cycle
  int block_type = 0;   // BTYPE
  uint64_t tables = 0;  // cycle after the block's last header step, where a build starts
  uint64_t build = 0;   // build cycles, 0 when a table set already holds the code
  uint64_t first = 0;   // earliest read of the block's first lookup
  int litlen_codes = 0;
  int dist_codes = 0;

  // kRead
  uint64_t read = 0;
  int64_t commit = -1;
  bool fast = false;
  int table = kTraceLitLen;
  int kind = 0;
  uint64_t bit = 0;   // the lookup's first bit
  int total = 0;
  uint64_t held = 0;  // bits of the select cycle's window from its start

  // kToken
  uint64_t push = 0;
  uint64_t pop = 0;  // cycle in which the copier takes it
  int token = kTokenLits;
  int count = 0;  // LITS bytes or MATCH length
  uint32_t distance = 0;
};

using TraceSink = std::function<void(const TraceRecord&)>;

// One line a record, as described where it is written
void write_trace_line(std::ostream& out, const TraceRecord& record);
const char* trace_kind_name(int table, int kind);

// One engine holding one stream. Jobs of the stream are fed in order; the
// decoder state, window and checksums carry over from job to job.
class InflateModel {
 public:
  explicit InflateModel(const ModelConfig& config = ModelConfig());
  ~InflateModel();
  InflateModel(const InflateModel&) = delete;
  InflateModel& operator=(const InflateModel&) = delete;

  JobResult run(const Job& job);

  // Every table set built from now on is written to `out` (nullptr stops it)
  void dump_tables_to(std::ostream* out);

  // Every job run from now on is traced to `sink` (an empty sink stops it)
  void trace_to(TraceSink sink);

  // The table set the decoder reads, null before the first block
  const TableSet* active_tables() const;

 private:
  struct State;
  std::unique_ptr<State> state_;
};

}  // namespace hi
