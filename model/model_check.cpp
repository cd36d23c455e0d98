#include <zlib.h>

#include <algorithm>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "corpus.h"
#include "engine_timing.h"
#include "inflate_model.h"
#include "trace_check.h"

using namespace hi;

namespace {

struct ZlibResult {
  std::vector<uint8_t> output;
  int verdict = kOk;
  std::string message;
};

struct MessageCode {
  const char* message;
  int code;
};

constexpr MessageCode kMessages[] = {
    {"invalid block type", kBadBlockType},
    {"invalid stored block lengths", kBadStoredLen},
    {"too many length or distance symbols", kTooManySymbols},
    {"invalid code lengths set", kBadCodeLengthSet},
    {"invalid bit length repeat", kBadRepeat},
    {"invalid literal/lengths set", kBadLitLenSet},
    {"invalid distances set", kBadDistSet},
    {"invalid code -- missing end-of-block", kMissingEob},
    {"invalid literal/length code", kBadLitLenCode},
    {"invalid distance code", kBadDistCode},
    {"invalid distance too far back", kDistTooFar},
    {"incorrect header check", kBadHeaderCheck},
    {"unknown compression method", kBadMethod},
    {"invalid window size", kBadWindow},
    {"incorrect data check", kBadDataCheck},
    {"incorrect length check", kBadLengthCheck},
    {"unknown header flags set", kBadGzipFlags},
    {"header crc mismatch", kBadHeaderCrc},
};

// A verdict that cannot be mapped is -1 and counts as a mismatch
ZlibResult zlib_inflate(const std::vector<uint8_t>& in, int wrapper) {
  ZlibResult r;
  z_stream z{};
  int window_bits = wrapper == kWrapRaw ? -15 : wrapper == kWrapZlib ? 15 : 31;
  if (inflateInit2(&z, window_bits) != Z_OK) {
    r.verdict = -1;
    r.message = "inflateInit2 failed";
    return r;
  }
  z.next_in = const_cast<Bytef*>(in.data());
  z.avail_in = in.size();
  size_t chunk = std::max<size_t>(in.size() * 4, 1 << 16);
  int ret;
  for (;;) {
    size_t produced = r.output.size();
    r.output.resize(produced + chunk);
    z.next_out = r.output.data() + produced;
    z.avail_out = chunk;
    ret = inflate(&z, Z_NO_FLUSH);
    r.output.resize(r.output.size() - z.avail_out);
    if (ret != Z_OK && ret != Z_BUF_ERROR) break;
    if (z.avail_out != 0) break;  // all input taken, no stream end
  }
  if (ret == Z_STREAM_END) {
    r.verdict = kOk;
  } else if (ret == Z_NEED_DICT) {
    r.verdict = kNeedDict;
  } else if (ret == Z_DATA_ERROR) {
    r.message = z.msg ? z.msg : "";
    r.verdict = -1;
    for (const auto& m : kMessages)
      if (r.message == m.message) r.verdict = m.code;
  } else if (ret == Z_OK || ret == Z_BUF_ERROR) {
    r.verdict = kTruncated;
  } else {
    r.verdict = -1;
    r.message = "inflate returned " + std::to_string(ret);
  }
  inflateEnd(&z);
  return r;
}

uint32_t zlib_check(const uint8_t* data, size_t size, int wrapper) {
  if (wrapper == kWrapZlib) return adler32(adler32(0, nullptr, 0), data, size);
  return crc32(crc32(0, nullptr, 0), data, size);
}

struct Run {
  std::vector<uint8_t> output;
  int verdict = kOk;
  bool stream_end = false;
  uint32_t check = 0;
  uint64_t cycles = 0;
  uint64_t bytes_in = 0;
  std::vector<uint32_t> table_ready;
  std::vector<uint32_t> table_build;
  int long_litlen_entries = 0;
  int long_dist_entries = 0;
};

Run run_model(const CorpusStream& s, const ModelConfig& config, const std::vector<size_t>& ends,
              TraceCheck& check) {
  InflateModel model(config);
  model.trace_to([&](const TraceRecord& record) { check(record); });
  Run run;
  size_t from = 0;
  for (size_t j = 0; j < ends.size(); j++) {
    Job job;
    job.data = s.data.data() + from;
    job.size = ends[j] - from;
    job.start = j == 0;
    job.end = j + 1 == ends.size();
    job.wrapper = s.wrapper;
    JobResult r = model.run(job);
    run.output.insert(run.output.end(), r.output.begin(), r.output.end());
    if (run.verdict == kOk) run.verdict = r.error;
    run.stream_end = run.stream_end || r.stream_end;
    run.check = r.check;
    run.cycles += r.cycles;
    run.bytes_in += r.bytes_in;
    run.table_ready.insert(run.table_ready.end(), r.table_ready.begin(), r.table_ready.end());
    run.table_build.insert(run.table_build.end(), r.table_build.begin(), r.table_build.end());
    run.long_litlen_entries = std::max(run.long_litlen_entries, r.long_litlen_entries);
    run.long_dist_entries = std::max(run.long_dist_entries, r.long_dist_entries);
    from = ends[j];
  }
  check.finish();
  return run;
}

// Where two outputs first differ, or -1
long long first_difference(const std::vector<uint8_t>& a, const std::vector<uint8_t>& b) {
  size_t n = std::min(a.size(), b.size());
  for (size_t i = 0; i < n; i++)
    if (a[i] != b[i]) return i;
  return a.size() == b.size() ? -1 : (long long)n;
}

struct GroupTotal {
  uint64_t streams = 0;
  uint64_t bytes = 0;
  uint64_t cycles = 0;
  double rate_sum = 0;
};

struct Comparison {
  std::vector<std::string> faults;
  Run one;
  bool short_of_zlib = false;
  uint64_t traced_reads = 0;
  uint64_t traced_tokens = 0;
  uint64_t traced_slow = 0;
  uint64_t traced_retries = 0;
  uint64_t traced_long_retries = 0;
  uint64_t traced_stalls = 0;
  int traces_failed = 0;
};

// Model against zlib, whole and cut into jobs, and against the manifest's verdict
Comparison compare(const CorpusStream& s, const ModelConfig& config, int jobs, uint64_t seed,
                   bool with_manifest) {
  Comparison c;
  auto& faults = c.faults;
  Run& one = c.one;
  ZlibResult z = zlib_inflate(s.data, s.wrapper);
  Run split;
  TraceCheck one_trace(config), split_trace(config);
  try {
    one = run_model(s, config, {s.data.size()}, one_trace);
    split = run_model(s, config, split_points(s.data.size(), jobs, seed ^ name_hash(s.name)), split_trace);
  } catch (const std::exception& e) {
    faults.push_back(std::string("model threw: ") + e.what());
    return c;
  }

  // CYCLE RULES
  for (const TraceCheck* t : {&one_trace, &split_trace}) {
    c.traced_reads += t->reads();
    c.traced_tokens += t->tokens();
    c.traced_slow += t->slow();
    c.traced_retries += t->retries();
    c.traced_long_retries += t->long_retries();
    c.traced_stalls += t->stalls();
    c.traces_failed += !t->faults().empty();
    for (const auto& f : t->faults())
      faults.push_back(std::string(t == &one_trace ? "whole" : "split") + " run, " + f);
  }

  // VERDICTS
  if (z.verdict < 0) faults.push_back("zlib verdict not mapped: " + z.message);
  if (one.verdict != z.verdict)
    faults.push_back(std::string("verdict ") + error_name(one.verdict) + ", zlib " +
                     (z.verdict < 0 ? z.message.c_str() : error_name(z.verdict)));
  if (with_manifest && one.verdict != s.verdict)
    faults.push_back(std::string("verdict ") + error_name(one.verdict) + ", manifest " +
                     error_name(s.verdict));
  if (split.verdict != one.verdict)
    faults.push_back(std::string("split verdict ") + error_name(split.verdict));
  if (one.stream_end != (one.verdict == kOk) || split.stream_end != one.stream_end)
    faults.push_back("stream_end flag");

  // OUTPUT AND CHECK
  // At a stream's cut end a LIT entry whose codes do not all fit is not
  // taken, so zlib may have up to max_literals - 1 more bytes.
  size_t allowed = one.verdict == kTruncated ? config.format.max_literals - 1 : 0;
  bool prefix = one.output.size() <= z.output.size() &&
                std::equal(one.output.begin(), one.output.end(), z.output.begin());
  if (!(prefix && z.output.size() - one.output.size() <= allowed))
    faults.push_back("output differs from zlib at byte " +
                     std::to_string(first_difference(one.output, z.output)) + " (model " +
                     std::to_string(one.output.size()) + ", zlib " +
                     std::to_string(z.output.size()) + " bytes)");
  else if (one.check != zlib_check(z.output.data(), one.output.size(), s.wrapper))
    faults.push_back("check value differs from zlib");
  else
    c.short_of_zlib = one.output.size() < z.output.size();
  if (split.output != one.output)
    faults.push_back("split output differs at byte " +
                     std::to_string(first_difference(split.output, one.output)));
  if (split.check != one.check) faults.push_back("split check value differs");
  if (with_manifest && one.verdict == kOk && s.original_bytes != one.output.size())
    faults.push_back("manifest original_bytes " + std::to_string(s.original_bytes));

  for (size_t b = 0; b < one.table_ready.size(); b++)
    if (one.table_ready[b] > uint32_t(timing::kTableReadyLimit))
      faults.push_back("table-ready latency " + std::to_string(one.table_ready[b]) +
                       " at block " + std::to_string(b));
  return c;
}

// Bit flips near the start, where the headers are, or anywhere, or a cut
CorpusStream mutant(const CorpusStream& s, std::mt19937_64& random, int index) {
  CorpusStream m;
  m.name = s.name + "~" + std::to_string(index);
  m.group = s.group;
  m.wrapper = s.wrapper;
  m.data = s.data;
  int kind = random() % 4;
  if (kind == 0 && m.data.size() > 1) {
    m.data.resize(1 + random() % (m.data.size() - 1));
  } else {
    size_t span = kind == 3 ? m.data.size() : std::min<size_t>(m.data.size(), 80);
    int flips = 1 + random() % 3;
    for (int f = 0; f < flips; f++) m.data[random() % span] ^= uint8_t(1u << (random() % 8));
  }
  return m;
}

void usage() {
  std::fprintf(stderr,
               "usage: model_check [--manifest] FILE [options]\n"
               "  --jobs N            jobs of the split run (default 3)\n"
               "  --seed N            seed of the split points and mutants (default 1)\n"
               "  --mutants N         also compare N mutants of every stream under 64 KB\n"
               "  --rate-floor X      bytes a cycle the average must reach (default 2.0, 0 for none)\n"
               "  --latency-out FILE  write every dynamic block's table-ready latency and build cycles\n"
               "  --quiet             print mismatches and the summary only\n"
               "%s",
               kModelOptionsHelp);
}

}  // namespace

int main(int argc, char** argv) {
  ModelConfig config;
  std::string manifest, latency_path;
  int jobs = 3;
  uint64_t seed = 1;
  bool quiet = false;
  int mutants = 0;
  double rate_floor = timing::kEngineRateFloor;
  std::vector<CorpusStream> corpus;
  try {
    for (int i = 1; i < argc; i++) {
      std::string a = argv[i];
      if (int taken = parse_model_option(argc, argv, i, config)) {
        i += taken - 1;
      } else if (a == "--manifest" && i + 1 < argc) {
        manifest = argv[++i];
      } else if (a == "--jobs" && i + 1 < argc) {
        jobs = std::stoi(argv[++i]);
      } else if (a == "--seed" && i + 1 < argc) {
        seed = std::stoull(argv[++i]);
      } else if (a == "--rate-floor" && i + 1 < argc) {
        rate_floor = std::stod(argv[++i]);
      } else if (a == "--mutants" && i + 1 < argc) {
        mutants = std::stoi(argv[++i]);
      } else if (a == "--latency-out" && i + 1 < argc) {
        latency_path = argv[++i];
      } else if (a == "--quiet") {
        quiet = true;
      } else if (a[0] != '-' && manifest.empty()) {
        manifest = a;
      } else {
        usage();
        return 2;
      }
    }
    if (manifest.empty() || jobs < 2) {
      usage();
      return 2;
    }
    corpus = read_corpus(manifest);
  } catch (const std::exception& e) {
    std::fprintf(stderr, "model_check: %s\n", e.what());
    return 2;
  }

  std::ofstream latency;
  if (!latency_path.empty()) {
    latency.open(latency_path);
    if (!latency) {
      std::fprintf(stderr, "model_check: cannot write %s\n", latency_path.c_str());
      return 2;
    }
    latency << "name\tblock\tcycles\tbuild\n";
  }

  std::printf("# model %s\n", describe_config(config).c_str());
  if (!quiet)
    std::printf("%-28s %-12s %-4s %9s %10s %-16s %10s %6s %6s %5s  %s\n", "name", "group", "wrap",
                "in", "out", "verdict", "cycles", "B/cyc", "blocks", "ready", "result");

  std::map<std::string, GroupTotal> groups;
  GroupTotal all;
  int passed = 0, failed = 0;
  int short_of_zlib = 0;
  Comparison traced;
  uint64_t traced_runs = 0;
  auto count_trace = [&](const Comparison& c) {
    traced_runs += 2;
    traced.traced_reads += c.traced_reads;
    traced.traced_tokens += c.traced_tokens;
    traced.traced_slow += c.traced_slow;
    traced.traced_retries += c.traced_retries;
    traced.traced_long_retries += c.traced_long_retries;
    traced.traced_stalls += c.traced_stalls;
    traced.traces_failed += c.traces_failed;
  };
  uint64_t dynamic_blocks = 0;
  uint32_t worst_ready = 0, worst_build = 0;
  std::string worst_ready_stream;
  int most_long_litlen = 0, most_long_dist = 0;
  for (const CorpusStream& s : corpus) {
    Comparison c = compare(s, config, jobs, seed, true);
    const Run& one = c.one;
    short_of_zlib += c.short_of_zlib;
    count_trace(c);

    // TABLE-READY LATENCY
    for (size_t b = 0; b < one.table_ready.size(); b++) {
      uint32_t l = one.table_ready[b];
      if (latency) latency << s.name << "\t" << b << "\t" << l << "\t" << one.table_build[b] << "\n";
      worst_build = std::max(worst_build, one.table_build[b]);
      if (l > worst_ready) {
        worst_ready = l;
        worst_ready_stream = s.name;
      }
    }
    dynamic_blocks += one.table_ready.size();
    most_long_litlen = std::max(most_long_litlen, one.long_litlen_entries);
    most_long_dist = std::max(most_long_dist, one.long_dist_entries);

    // RATE
    if (one.verdict == kOk) {
      GroupTotal& g = groups[s.group];
      g.streams++;
      g.bytes += one.output.size();
      g.cycles += one.cycles;
      all.streams++;
      all.bytes += one.output.size();
      all.cycles += one.cycles;
      if (one.cycles) all.rate_sum += double(one.output.size()) / one.cycles;
    }

    c.faults.empty() ? passed++ : failed++;
    if (!quiet || !c.faults.empty()) {
      uint32_t ready = one.table_ready.empty()
                           ? 0
                           : *std::max_element(one.table_ready.begin(), one.table_ready.end());
      std::printf("%-28s %-12s %-4s %9zu %10zu %-16s %10llu %6.3f %6zu %5u  %s\n", s.name.c_str(),
                  s.group.c_str(), wrapper_name(s.wrapper), s.data.size(), one.output.size(),
                  error_name(one.verdict), static_cast<unsigned long long>(one.cycles),
                  one.cycles ? double(one.output.size()) / one.cycles : 0.0,
                  one.table_ready.size(), ready, c.faults.empty() ? "pass" : "FAIL");
      for (const auto& f : c.faults) std::printf("    %s\n", f.c_str());
    }
  }

  // MUTANTS
  int mutants_compared = 0, mutants_failed = 0;
  std::map<std::string, int> mutant_verdicts;
  std::mt19937_64 random(seed);
  for (const CorpusStream& s : corpus) {
    if (s.data.size() >= 65536) continue;
    for (int m = 0; m < mutants; m++) {
      CorpusStream variant = mutant(s, random, m);
      Comparison c = compare(variant, config, jobs, seed, false);
      count_trace(c);
      mutants_compared++;
      short_of_zlib += c.short_of_zlib;
      mutant_verdicts[error_name(c.one.verdict)]++;
      if (c.faults.empty()) continue;
      mutants_failed++;
      std::printf("%-28s %-12s %-4s %9zu  FAIL\n", variant.name.c_str(), variant.group.c_str(),
                  wrapper_name(variant.wrapper), variant.data.size());
      for (const auto& f : c.faults) std::printf("    %s\n", f.c_str());
    }
  }
  if (mutants) {
    std::printf("\nmutants: %d compared with zlib, %d mismatched; verdicts", mutants_compared,
                mutants_failed);
    for (const auto& [name, count] : mutant_verdicts) std::printf(" %s %d", name.c_str(), count);
    std::printf("\n");
    if (mutants_compared == 0) mutants_failed++;
    mutants_failed ? failed++ : passed++;
  }

  // SUMMARY
  std::printf("\nbytes a cycle by group, streams ending OK, table rebuilds included\n");
  for (const auto& [name, g] : groups)
    std::printf("  %-16s %5llu streams %12llu bytes %12llu cycles %6.3f\n", name.c_str(),
                static_cast<unsigned long long>(g.streams), static_cast<unsigned long long>(g.bytes),
                static_cast<unsigned long long>(g.cycles), g.cycles ? double(g.bytes) / g.cycles : 0);
  double average = all.cycles ? double(all.bytes) / all.cycles : 0.0;
  std::printf("  %-16s %5llu streams %12llu bytes %12llu cycles %6.3f\n", "corpus",
              static_cast<unsigned long long>(all.streams), static_cast<unsigned long long>(all.bytes),
              static_cast<unsigned long long>(all.cycles), average);
  std::printf("mean of the streams' own rates %.3f\n",
              all.streams ? all.rate_sum / all.streams : 0.0);
  std::printf("table-ready latency from the header's last bit: %llu dynamic blocks, maximum %u cycles"
              " (%s), limit %d; builds up to %u cycles\n",
              static_cast<unsigned long long>(dynamic_blocks), worst_ready,
              worst_ready_stream.c_str(), timing::kTableReadyLimit, worst_build);

  std::printf("TRUNCATED streams ending short of zlib's output: %d\n", short_of_zlib);
  auto count = [](uint64_t n) { return static_cast<unsigned long long>(n); };
  std::printf("cycle rules: %llu runs replayed, %llu reads (%llu slow, %llu failed fits, %llu of them long,"
              " %llu held for token room) and %llu tokens, %d runs with faults\n",
              count(traced_runs), count(traced.traced_reads), count(traced.traced_slow),
              count(traced.traced_retries), count(traced.traced_long_retries),
              count(traced.traced_stalls), count(traced.traced_tokens), traced.traces_failed);

  // LONG-TABLE REGIONS
  // The bounds cover every complete code that a dynamic header can carry
  // (286 lit/len and 30 distance codes), so the regions never meet.
  const TableFormat& format = config.format;
  int litlen_bound = long_entries_bound(286, format.litlen_index_bits);
  int dist_bound = long_entries_bound(30, format.dist_index_bits);
  bool regions_ok = litlen_bound <= format.dist_long_base &&
                    format.dist_long_base + dist_bound <= format.long_entries;
  std::printf("long table: corpus uses up to %d lit/len and %d distance entries, bounds %d from 0 "
              "and %d from %d of %d: %s\n",
              most_long_litlen, most_long_dist, litlen_bound, dist_bound, format.dist_long_base,
              format.long_entries, regions_ok ? "disjoint" : "OVERLAP");
  regions_ok ? passed++ : failed++;

  if (rate_floor > 0) {
    bool rate_ok = all.cycles > 0 && average >= rate_floor;
    std::printf("average %.3f bytes a cycle, floor %.1f: %s\n", average, rate_floor,
                rate_ok ? "met" : "MISSED");
    rate_ok ? passed++ : failed++;
  } else {
    std::printf("average %.3f bytes a cycle, no floor applied to this corpus\n", average);
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
