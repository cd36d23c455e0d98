#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <memory>
#include <numeric>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vtb_engine_rate.h"
#include "corpus.h"
#include "inflate_model.h"
#include "verilated.h"

namespace {

struct Options {
  std::string manifest;
  std::string out;
  std::string stream;
  int part = 0;
  int parts = 1;
  bool plant = false;
};

struct RtlResult {
  std::vector<uint8_t> output;
  int error = -1;
  bool stream_end = false;
  uint32_t bytes_in = 0, bytes_out = 0, check = 0, cycles = 0;
  uint64_t span = 0;   // first input beat to the last copier output or input beat
  uint64_t held = 0;   // cycles the copier waited on framing
  int assertions = 0;
  bool timeout = false;
};

uint8_t out_byte(const VlWide<4>& data, int index) { return uint8_t(data[index / 4] >> (8 * (index % 4))); }

class Bench {
 public:
  Bench() : context_(new VerilatedContext), dut_(new Vtb_engine_rate(context_.get())) {
    // Assertion failures are counted per stream rather than ending the run.
    context_->fatalOnError(false);
    context_->errorLimit(1 << 30);
  }

  ~Bench() { dut_->final(); }

  RtlResult run(const hi::CorpusStream& stream, uint64_t limit) {
    RtlResult result;
    const std::vector<uint8_t>& data = stream.data;
    int errors_before = context_->errorCount();

    // RESET
    dut_->rst = 1;
    dut_->job_valid = 0;
    dut_->in_valid = 0;
    dut_->out_ready = 1;
    dut_->st_ready = 1;
    for (int i = 0; i < 4; i++) tick();
    dut_->rst = 0;
    for (int i = 0; i < 2; i++) tick();

    // JOB
    dut_->job_valid = 1;
    dut_->job_start = 1;
    dut_->job_end = 1;
    dut_->job_wrapper = stream.wrapper;
    dut_->job_length = uint32_t(data.size());

    size_t position = 0;
    bool first = true;
    uint64_t first_push = 0, last_push = 0, last_copy = 0;
    bool copied = false;
    bool job_taken = false;
    for (uint64_t cycle = 0;; cycle++) {
      if (job_taken) dut_->job_valid = 0;
      // input at 8 bytes a cycle
      size_t beat = std::min<size_t>(8, data.size() - position);
      uint64_t word = 0;
      for (size_t i = 0; i < beat; i++) word |= uint64_t(data[position + i]) << (8 * i);
      dut_->in_valid = beat != 0;
      dut_->in_data = word;
      dut_->in_bytes = uint8_t(beat);
      dut_->eval();

      if (dut_->job_valid && dut_->job_ready) job_taken = true;
      if (dut_->in_valid && dut_->in_ready) {
        if (first) first_push = cycle;
        first = false;
        last_push = cycle;
        position += beat;
      }
      if (dut_->copier_take) {
        last_copy = cycle;
        copied = true;
      }
      result.held += dut_->copier_held;
      if (dut_->out_valid && dut_->out_ready) {
        for (int i = 0; i < dut_->out_bytes && i < 16; i++)
          result.output.push_back(out_byte(dut_->out_data, i));
      }
      if (dut_->st_valid && dut_->st_ready) {
        result.error = dut_->st_error;
        result.stream_end = dut_->st_stream_end;
        result.bytes_in = dut_->st_bytes_in;
        result.bytes_out = dut_->st_bytes_out;
        result.check = dut_->st_check;
        result.cycles = dut_->st_cycles;
        tick();
        break;
      }
      if (cycle > limit) {
        result.timeout = true;
        break;
      }
      tick();
    }
    uint64_t end = copied ? std::max(last_copy, last_push) : last_push;
    result.span = first ? 0 : end - first_push + 1;
    result.assertions = context_->errorCount() - errors_before;
    return result;
  }

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vtb_engine_rate> dut_;

  void tick() {
    dut_->clk = 1;
    dut_->eval();
    dut_->clk = 0;
    dut_->eval();
  }
};

// Streams go to the part with the least estimated work, longest first.
std::vector<const hi::CorpusStream*> share(const std::vector<hi::CorpusStream>& corpus, const Options& options) {
  std::vector<const hi::CorpusStream*> order;
  for (auto& stream : corpus)
    if (options.stream.empty() || stream.name == options.stream) order.push_back(&stream);
  auto work = [](const hi::CorpusStream* s) { return s->original_bytes / 3 + s->data.size() / 8 + 1000; };
  std::stable_sort(order.begin(), order.end(), [&](auto* a, auto* b) { return work(a) > work(b); });
  std::vector<uint64_t> load(options.parts, 0);
  std::vector<const hi::CorpusStream*> mine;
  for (auto* stream : order) {
    int part = int(std::min_element(load.begin(), load.end()) - load.begin());
    load[part] += work(stream);
    if (part == options.part) mine.push_back(stream);
  }
  return mine;
}

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "%08x", value);
  return text;
}

int usage() {
  std::printf("usage: Vtb_engine_rate --manifest FILE --out FILE [--part K --parts N] [--stream NAME] [--plant]\n");
  return 2;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  try {
    for (int i = 1; i < argc; i++) {
      std::string arg = argv[i];
      auto value = [&]() -> std::string {
        if (i + 1 >= argc) throw std::runtime_error("missing value after " + arg);
        return argv[++i];
      };
      if (arg == "--manifest") options.manifest = value();
      else if (arg == "--out") options.out = value();
      else if (arg == "--stream") options.stream = value();
      else if (arg == "--part") options.part = std::stoi(value());
      else if (arg == "--parts") options.parts = std::stoi(value());
      else if (arg == "--plant") options.plant = true;
      else if (arg.rfind("+verilator", 0) == 0) continue;
      else throw std::runtime_error("unknown argument " + arg);
    }
  } catch (const std::exception& error) {
    std::printf("%s\n", error.what());
    return usage();
  }
  if (options.manifest.empty() || options.out.empty() || options.parts < 1 || options.part < 0 ||
      options.part >= options.parts)
    return usage();

  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  std::vector<hi::CorpusStream> corpus;
  try {
    corpus = hi::read_corpus(options.manifest);
  } catch (const std::exception& error) {
    std::printf("FAIL: %s\n", error.what());
    return 2;
  }
  auto streams = share(corpus, options);
  if (streams.empty()) {
    std::printf("FAIL: no stream for part %d of %d\n", options.part, options.parts);
    return 2;
  }
  FILE* table = std::fopen(options.out.c_str(), "w");
  if (!table) {
    std::printf("FAIL: cannot write %s\n", options.out.c_str());
    return 2;
  }
  std::fprintf(table,
               "name\tgroup\twrapper\tin_bytes\tmodel_error\tmodel_out\tmodel_cycles\tmodel_blocks\tmodel_builds\t"
               "model_build_cycles\trtl_error\trtl_out\trtl_bytes_in\trtl_cycles\tbench_span\tcopier_held\tresult\t"
               "detail\n");

  Bench bench;
  int failed = 0;
  bool planted = false;
  for (const hi::CorpusStream* stream : streams) {
    // MODEL
    hi::InflateModel model;
    hi::Job job;
    job.data = stream->data.data();
    job.size = stream->data.size();
    job.start = true;
    job.end = true;
    job.wrapper = stream->wrapper;
    hi::JobResult expect = model.run(job);
    if (options.plant && !planted && !expect.output.empty()) {
      expect.output[expect.output.size() / 2] ^= 0x01;
      std::printf("planted fault: one expected byte of %s changed\n", stream->name.c_str());
      planted = true;
    }

    // RTL
    std::vector<std::string> faults;
    RtlResult rtl;
    if (stream->data.size() >= (1u << 24)) {
      faults.push_back("stream longer than one job can be");
    } else {
      rtl = bench.run(*stream, 4 * expect.cycles + stream->data.size() + 100000);
    }

    // COMPARISON
    if (rtl.timeout) faults.push_back("time-out without a status");
    if (rtl.assertions) faults.push_back(std::to_string(rtl.assertions) + " assertion failures");
    if (!rtl.timeout && rtl.error != expect.error)
      faults.push_back(std::string("error ") + hi::error_name(rtl.error) + ", model " + hi::error_name(expect.error));
    if (rtl.stream_end != expect.stream_end) faults.push_back("stream_end " + std::to_string(rtl.stream_end));
    if (rtl.bytes_in != expect.bytes_in)
      faults.push_back("bytes_in " + std::to_string(rtl.bytes_in) + ", model " + std::to_string(expect.bytes_in));
    if (rtl.bytes_out != expect.bytes_out)
      faults.push_back("bytes_out " + std::to_string(rtl.bytes_out) + ", model " + std::to_string(expect.bytes_out));
    if (rtl.check != expect.check) faults.push_back("check " + hex(rtl.check) + ", model " + hex(expect.check));
    if (rtl.output.size() != expect.output.size()) {
      faults.push_back(std::to_string(rtl.output.size()) + " output bytes, model " +
                       std::to_string(expect.output.size()));
    } else {
      auto diff = std::mismatch(rtl.output.begin(), rtl.output.end(), expect.output.begin());
      if (diff.first != rtl.output.end())
        faults.push_back("output byte " + std::to_string(diff.first - rtl.output.begin()) + " differs");
    }

    std::string detail;
    for (auto& fault : faults) detail += (detail.empty() ? "" : "; ") + fault;
    bool pass = faults.empty();
    failed += !pass;
    std::fprintf(table, "%s\t%s\t%s\t%zu\t%s\t%zu\t%" PRIu64 "\t%" PRIu64 "\t%" PRIu64 "\t%" PRIu64
                        "\t%s\t%zu\t%u\t%u\t%" PRIu64 "\t%" PRIu64 "\t%s\t%s\n",
                 stream->name.c_str(), stream->group.c_str(), hi::wrapper_name(stream->wrapper), stream->data.size(),
                 hi::error_name(expect.error), expect.output.size(), expect.cycles, expect.blocks, expect.table_builds,
                 expect.build_cycles, rtl.error < 0 ? "NONE" : hi::error_name(rtl.error), rtl.output.size(),
                 rtl.bytes_in, rtl.cycles, rtl.span, rtl.held, pass ? "pass" : "FAIL", detail.c_str());
    std::fflush(table);
    std::printf("%s %-32s out %8zu cycles %8u model %8" PRIu64 "%s%s\n", pass ? "PASS" : "FAIL",
                stream->name.c_str(), rtl.output.size(), rtl.cycles, expect.cycles, pass ? "" : "  ",
                detail.c_str());
  }
  std::fclose(table);
  std::printf("PART %d of %d: %zu streams, %zu passed, %d failed\n", options.part, options.parts, streams.size(),
              streams.size() - failed, failed);
  return failed ? 1 : 0;
}
