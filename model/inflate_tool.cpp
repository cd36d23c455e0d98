#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <string>
#include <vector>

#include "corpus.h"
#include "inflate_model.h"

using namespace hi;

namespace {

void usage() {
  std::fprintf(stderr,
               "usage: inflate_model [options] FILE\n"
               "  --wrapper raw|zlib|gzip   stream wrapper (default raw)\n"
               "  --job-size N              cut the stream into jobs of N bytes\n"
               "  --split N                 cut it into N jobs at seeded random points\n"
               "  --seed N                  seed of --split (default 1)\n"
               "  --out-limit N             out_limit of every job (default 0, none)\n"
               "  --out FILE                write the decompressed bytes\n"
               "  --dump-tables FILE        write every table set built\n"
               "  --trace FILE              write every lookup and token, cycle by cycle\n"
               "  --trace-job N             trace job N only (default every job)\n"
               "%s",
               kModelOptionsHelp);
}

}  // namespace

int main(int argc, char** argv) {
  ModelConfig config;
  int wrapper = kWrapRaw;
  size_t job_size = 0;
  int split = 1;
  uint64_t seed = 1;
  uint32_t out_limit = 0;
  std::string input_path, out_path, dump_path, trace_path;
  long trace_job = -1;

  try {
    for (int i = 1; i < argc; i++) {
      std::string a = argv[i];
      if (int taken = parse_model_option(argc, argv, i, config)) {
        i += taken - 1;
      } else if (a == "--wrapper" && i + 1 < argc) {
        wrapper = wrapper_from_name(argv[++i]);
        if (wrapper < 0) throw std::runtime_error("unknown wrapper");
      } else if (a == "--job-size" && i + 1 < argc) {
        job_size = std::stoul(argv[++i]);
      } else if (a == "--split" && i + 1 < argc) {
        split = std::stoi(argv[++i]);
      } else if (a == "--seed" && i + 1 < argc) {
        seed = std::stoull(argv[++i]);
      } else if (a == "--out-limit" && i + 1 < argc) {
        out_limit = std::stoul(argv[++i]);
      } else if (a == "--out" && i + 1 < argc) {
        out_path = argv[++i];
      } else if (a == "--dump-tables" && i + 1 < argc) {
        dump_path = argv[++i];
      } else if (a == "--trace" && i + 1 < argc) {
        trace_path = argv[++i];
      } else if (a == "--trace-job" && i + 1 < argc) {
        trace_job = std::stol(argv[++i]);
      } else if (a[0] != '-' && input_path.empty()) {
        input_path = a;
      } else {
        usage();
        return 2;
      }
    }
    if (input_path.empty()) {
      usage();
      return 2;
    }

    std::vector<uint8_t> data = read_file(input_path);
    if (data.empty()) throw std::runtime_error(input_path + " is empty");
    std::vector<size_t> ends;
    if (job_size) {
      for (size_t at = job_size; at < data.size(); at += job_size) ends.push_back(at);
      ends.push_back(data.size());
    } else {
      ends = split_points(data.size(), split, seed);
    }

    InflateModel model(config);
    std::ofstream dump;
    if (!dump_path.empty()) {
      dump.open(dump_path);
      if (!dump) throw std::runtime_error("cannot write " + dump_path);
      model.dump_tables_to(&dump);
    }
    std::ofstream trace;
    bool tracing = false;
    if (!trace_path.empty()) {
      trace.open(trace_path);
      if (!trace) throw std::runtime_error("cannot write " + trace_path);
      if (trace_job >= long(ends.size())) throw std::runtime_error("no job " + std::to_string(trace_job));
      model.trace_to([&](const TraceRecord& record) {
        if (tracing) write_trace_line(trace, record);
      });
    }
    std::ofstream out;
    if (!out_path.empty()) {
      out.open(out_path, std::ios::binary);
      if (!out) throw std::runtime_error("cannot write " + out_path);
    }

    std::printf("# %s, %s\n", describe_config(config).c_str(), wrapper_name(wrapper));
    std::printf("%-4s %9s %9s %10s %-16s %3s %8s %10s %6s  %s\n", "job", "in", "bytes_in",
                "bytes_out", "error", "end", "check", "cycles", "B/cyc", "table ready");
    size_t from = 0;
    int last_error = kOk;
    uint64_t total_out = 0, total_cycles = 0;
    for (size_t j = 0; j < ends.size(); j++) {
      Job job;
      job.data = data.data() + from;
      job.size = ends[j] - from;
      job.start = j == 0;
      job.end = j + 1 == ends.size();
      job.wrapper = wrapper;
      job.out_limit = out_limit;
      tracing = trace_job < 0 || size_t(trace_job) == j;
      JobResult r = model.run(job);
      if (out) out.write(reinterpret_cast<const char*>(r.output.data()), r.output.size());
      std::string ready;
      for (uint32_t l : r.table_ready) ready += (ready.empty() ? "" : ",") + std::to_string(l);
      std::printf("%-4zu %9zu %9u %10u %-16s %3d %08x %10llu %6.3f  %s\n", j, job.size, r.bytes_in,
                  r.bytes_out, error_name(r.error), int(r.stream_end), r.check,
                  static_cast<unsigned long long>(r.cycles),
                  r.cycles ? double(r.bytes_out) / r.cycles : 0.0, ready.c_str());
      if (last_error == kOk) last_error = r.error;
      total_out += r.bytes_out;
      total_cycles += r.cycles;
      from = ends[j];
    }
    std::printf("total %llu bytes out in %llu cycles, %.3f bytes a cycle, verdict %s\n",
                static_cast<unsigned long long>(total_out),
                static_cast<unsigned long long>(total_cycles),
                total_cycles ? double(total_out) / total_cycles : 0.0, error_name(last_error));
    return last_error == kOk ? 0 : 1;
  } catch (const std::exception& e) {
    std::fprintf(stderr, "inflate_model: %s\n", e.what());
    return 2;
  }
}
