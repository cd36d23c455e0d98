#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "asic_link.h"
#include "asic_phy.h"
#include "corpus.h"
#include "inflate_model.h"
#include "verilated.h"

namespace {

using tb::AsicJob;

constexpr uint64_t kNs = 1000;
constexpr uint64_t kUs = 1000000;
constexpr uint64_t kMs = 1000000000;
#ifndef TB_VARIANT
#define TB_VARIANT 0
#endif
constexpr int kVariant = TB_VARIANT;
constexpr int kEngines = kVariant == 1 ? 3 : 4;
constexpr uint32_t kId = kVariant == 1 ? 0x48494642 : 0x48494641;

// REGISTERS
constexpr uint16_t kSoftReset = 0x0008;
constexpr uint16_t kRxRelocks = 0x0104;
constexpr uint16_t kTxFrames = 0x0204;
constexpr uint16_t kLogHead = 0x0300;
constexpr uint16_t kJobsDone = 0x0400;

enum Domain { kCore = 0, kSdram = 1, kRx = 2, kTx = 3 };
const char* kDomainName[] = {"core", "sdram", "rx", "tx"};

struct Options {
  std::string scenario;
  std::string manifest;
  std::string stream;
  uint64_t seed = 1;
  uint64_t limit_us = 0;
  bool trace = false;
  bool plant = false;
  bool list = false;
  std::string plusarg;
  int argc = 0;
  char** argv = nullptr;
};

// Test job: what the ASIC sends and what the model expects.
struct TestJob {
  AsicJob asic;
  std::string name;
  int part = 0;
  size_t from = 0;  // first input byte within the stream
  hi::JobResult expect;
  std::set<int> reset_errors;  // other verdicts the Resets table allows for this job
  bool reset_cut = false;
};

struct StreamPlan {
  const hi::CorpusStream* source = nullptr;
  std::vector<size_t> cuts;  // job ends
  const hi::CorpusStream* follow = nullptr;  // good stream started on the same stream number
};

class Bench {
 public:
  explicit Bench(const Options& options) : options_(options), random_(options.seed) {
    context_ = std::make_unique<VerilatedContext>();
    context_->threads(1);
    // Registers start from random values when the scenario asks for it, in place of X.
    std::vector<std::string> args(options.argv, options.argv + options.argc);
    if (!options.plusarg.empty()) args.push_back(options.plusarg);
    if (options.scenario == "random_init") {
      args.push_back("+verilator+rand+reset+2");
      args.push_back("+verilator+seed+" + std::to_string(options.seed));
    }
    std::vector<const char*> pointers;
    for (auto& arg : args) pointers.push_back(arg.c_str());
    context_->commandArgs(int(pointers.size()), pointers.data());
    top_ = std::make_unique<Vtb_top>(context_.get());
    top_->reset_n = 0;
    top_->spi_request = 0;

    // channel: fixed skew per lane, drifting ASIC clock
    std::uniform_real_distribution<double> skew(0.0, tb::kBitPs * 0.98);
    for (int l = 0; l < 7; l++) in_.skew[l] = skew(random_);
    in_.skew[tb::InboundPhy::kClockPin] = 0;
    in_.jitter_ps = 150.0;
    in_.jitter_random.seed(uint32_t(options.seed) * 2654435761u + 1);
    for (int l = 0; l < tb::OutboundPhy::kLanes; l++) out_.skew[l] = skew(random_);
    std::uniform_real_distribution<double> ppm(-300.0, 300.0);
    in_.ppm_offset = ppm(random_);
    in_.ppm_swing = 150.0;
    in_.swing_period_ps = 37.0 * kUs;
    in_.slot_time = 3 * kNs;

    link_.random = &random_;
    link_.trace = options.trace;
    out_.debug = options.trace;
    link_.fail = [this](const std::string& message) { fail(message); };
    link_.on_link_reset = [this]() { link_resets_seen_++; };
    link_.copier_held = [this](int engine) { return uint32_t(top_->copier_held[engine]); };
    in_.next_word = [this](uint32_t& data, uint8_t& frame) { link_.inbound_word(data, frame); };
    out_.on_word = [this](const uint8_t* bytes, uint8_t frame) { link_.outbound_word(bytes, frame); };
    out_.on_pattern = [this](int kind) { link_.outbound_pattern(kind); };

    std::printf("seed %" PRIu64 ", ASIC clock %+.0f ppm swinging by 150 ppm, inbound jitter %.0f ps\n", options.seed,
                in_.ppm_offset, in_.jitter_ps);
    std::printf("inbound skew ps:");
    for (int l = 0; l < 7; l++) std::printf(" %.0f", in_.skew[l]);
    std::printf("\noutbound skew ps:");
    for (int l = 0; l < tb::OutboundPhy::kLanes; l++) std::printf(" %.0f", out_.skew[l]);
    std::printf("\n");
  }

  ~Bench() { top_->final(); }

  int failures() const { return failures_; }
  uint64_t now() const { return now_; }
  tb::AsicLink& link() { return link_; }

  void fail(const std::string& message) {
    failures_++;
    if (failures_ <= 300) std::printf("FAIL %.3f us: %s\n", now_ / 1e6, message.c_str());
  }

  // TIME
  void step() {
    link_.now = now_;
    uint64_t next = in_.next_time(now_);
    if (top_->eventsPending()) next = std::min<uint64_t>(next, top_->nextTimeSlot());
    now_ = std::max(now_, next);
    context_->time(now_);
    link_.now = now_;
    while (!in_.events.empty() && in_.events.top().time <= now_) {
      const auto& event = in_.events.top();
      if (event.pin < 6) {
        uint8_t mask = uint8_t(1 << event.pin);
        top_->rx_data_p = event.value ? (top_->rx_data_p | mask) : (top_->rx_data_p & ~mask);
      } else if (event.pin == tb::InboundPhy::kFramePin) {
        top_->rx_frame_p = event.value;
      } else {
        top_->rx_clk_p = event.value;
      }
      in_.events.pop();
    }
    top_->eval();
    bool pins[14];
    for (int l = 0; l < 12; l++) pins[l] = (top_->tx_data_p >> l) & 1;
    pins[12] = top_->tx_frame_p;
    pins[13] = top_->tx_clk_p;
    out_.observe(now_, pins);
    if (options_.trace) {
      for (int l = 0; l < 14; l++) {
        toggles_[l] += pins[l] != last_pins_[l];
        last_pins_[l] = pins[l];
      }
      if (now_ >= next_report_) {
        next_report_ = now_ + 50 * kUs;
        std::printf("%.1f us: resets core %d sdram %d rx %d tx %d, outbound toggles", now_ / 1e6, top_->core_rst_out,
                    top_->sdram_rst_out, top_->rx_rst_out, top_->tx_rst_out);
        for (int l = 0; l < 14; l++) std::printf(" %" PRIu64, toggles_[l]);
        std::printf(", ASIC receiver %d transitions %d, mode %d\n", int(out_.state), out_.transitions[12],
                    int(link_.mode));
      }
    }
    link_.rx_locked = out_.state == tb::OutboundPhy::kLocked;
    for (int d = 0; d < 4; d++) {
      bool in_reset = domain_in_reset(d);
      if (was_in_reset_[d] && !in_reset) {
        release_time[d] = now_;
        request_after_release[d] = 0;
      }
      was_in_reset_[d] = in_reset;
      bool request = (top_->bridge_request >> d) & 1;
      if (request && !was_requested_[d] && !in_reset && release_time[d] && !request_after_release[d])
        request_after_release[d] = now_;
      was_requested_[d] = request;
    }
    if (on_step) on_step();
    if (context_->gotFinish()) throw std::runtime_error("$finish called by the design or a model");
  }

  std::function<void()> on_step;  // a scenario's own observer, after every time step
  Vtb_top& top() { return *top_; }

  bool run_until(const std::function<bool()>& done, uint64_t limit_ps, const std::string& what) {
    uint64_t end = now_ + limit_ps;
    while (!done()) {
      if (now_ >= end) {
        fail("time-out after " + std::to_string(limit_ps / kUs) + " us waiting for " + what);
        return false;
      }
      if (options_.limit_us && now_ > options_.limit_us * kUs) {
        if (!watchdog_) fail("watchdog: simulated time passed " + std::to_string(options_.limit_us) + " us");
        watchdog_ = true;
        return false;
      }
      step();
    }
    return true;
  }

  void run_for(uint64_t ps) {
    uint64_t end = now_ + ps;
    run_until([&] { return now_ >= end; }, ps + kUs, "a delay");
  }

  // SPI
  struct SpiAnswer {
    uint32_t data = 0;
    uint8_t status = 0xFF;
    uint64_t start = 0, end = 0;
  };

  SpiAnswer spi(bool write, uint16_t address, uint32_t data) {
    SpiAnswer answer;
    answer.start = now_;
    top_->spi_write = write;
    top_->spi_address = address;
    top_->spi_wdata = data;
    top_->spi_request = !top_->spi_request;
    if (!run_until([&] { return top_->spi_done == top_->spi_request; }, 100 * kUs, "an SPI access")) return answer;
    answer.data = top_->spi_rdata;
    answer.status = top_->spi_status;
    answer.end = now_;
    return answer;
  }

  bool domain_in_reset(int domain) const {
    switch (domain) {
      case kCore: return top_->core_rst_out;
      case kSdram: return top_->sdram_rst_out;
      case kRx: return top_->rx_rst_out;
      default: return top_->tx_rst_out;
    }
  }

  // BRING-UP
  bool bring_up() {
    run_for(1 * kUs);
    top_->reset_n = 1;
    uint64_t start = now_;
    bool up = run_until([&] { return link_.link_ready && link_.mode == tb::AsicLink::kFrames; }, 1500 * kUs,
                        "the link to come up after reset");
    std::printf("link %s %.1f us after reset: ASIC receiver locks %" PRIu64 ", link resets %d\n", up ? "up" : "down",
                (now_ - start) / 1e6, out_.locks, link_resets_seen_);
    if (!up) {
      std::printf("  ASIC receiver state %d, ASIC mode %d, peer ready %d, link ready %d\n", int(out_.state),
                  int(link_.mode), link_.peer_ready, link_.link_ready);
      return false;
    }
    if (now_ - start > 1 * kMs) fail("link up later than 1 ms after reset");

    // A lost RESET_ACK brings the LINK_RESET again 20 us later, so jobs wait for a quiet 30 us.
    uint64_t quiet_from = now_;
    int resets = link_resets_seen_;
    run_until([&] {
      if (link_resets_seen_ != resets) {
        resets = link_resets_seen_;
        quiet_from = now_;
      }
      return now_ >= quiet_from + 30 * kUs;
    }, 500 * kUs, "a quiet link after the LINK_RESET handshake");

    auto id = spi(false, 0x0000, 0);
    if (id.status != 0 || id.data != kId) fail("ID register reads " + hex(id.data) + " status " + hex(id.status));
    return true;
  }

  static std::string hex(uint32_t value) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%08X", value);
    return text;
  }

  // JOBS
  std::vector<std::unique_ptr<TestJob>> jobs;
  int link_resets_seen_ = 0;
  bool enforce_cycles = true;
  bool core_reset_done = false;
  uint64_t release_time[4] = {};
  uint64_t request_after_release[4] = {};

  uint8_t next_tag() {
    for (;;) {
      uint8_t tag = tag_++;
      if (!link_.open.count(tag)) return tag;
    }
  }

  // Expected results: one model per stream number, jobs in submission order.
  void expect(std::vector<TestJob*>& order) {
    std::map<int, std::unique_ptr<hi::InflateModel>> models;
    for (TestJob* job : order) {
      auto& model = models[job->asic.stream];
      if (!model) model = std::make_unique<hi::InflateModel>();
      hi::Job input;
      input.data = job->asic.input.data();
      input.size = job->asic.input.size();
      input.start = job->asic.start;
      input.end = job->asic.end;
      input.wrapper = job->asic.wrapper;
      input.out_limit = job->asic.out_limit;
      job->expect = model->run(input);
    }
    if (options_.plant) {
      for (TestJob* job : order)
        if (!job->expect.output.empty()) {
          job->expect.output[job->expect.output.size() / 2] ^= 0x01;
          std::printf("planted fault: one expected byte of %s part %d changed\n", job->name.c_str(), job->part);
          break;
        }
    }
  }

  // Jobs of at most four streams at a time, so every stream that has jobs queued holds an engine.
  void run_streams(const std::vector<StreamPlan>& plans, uint64_t limit_ps,
                   const std::function<void()>& midway = nullptr, uint64_t midway_after = 0) {
    std::vector<std::vector<TestJob*>> stream_jobs(plans.size());
    for (size_t s = 0; s < plans.size(); s++) {
      const StreamPlan& plan = plans[s];
      size_t from = 0;
      for (size_t p = 0; p < plan.cuts.size(); p++) {
        auto job = std::make_unique<TestJob>();
        job->name = plan.source->name;
        job->part = int(p);
        job->from = from;
        job->asic.start = p == 0;
        job->asic.end = p + 1 == plan.cuts.size() && !plan.follow;
        job->asic.wrapper = plan.source->wrapper;
        if (plan.cuts[p] > from)
          job->asic.input.assign(plan.source->data.begin() + from, plan.source->data.begin() + plan.cuts[p]);
        else
          job->asic.input.assign(16, 0);  // a stream too short to cut gets a second job of zeros
        from = plan.cuts[p];
        stream_jobs[s].push_back(job.get());
        jobs.push_back(std::move(job));
      }
      if (plan.follow) {
        auto job = std::make_unique<TestJob>();
        job->name = plan.follow->name;
        job->part = 0;
        job->asic.start = true;
        job->asic.end = true;
        job->asic.wrapper = plan.follow->wrapper;
        job->asic.input = plan.follow->data;
        stream_jobs[s].push_back(job.get());
        jobs.push_back(std::move(job));
      }
    }

    // streams take the stream number of their slot, so slots never share a number
    for (size_t s = 0; s < plans.size(); s++)
      for (TestJob* job : stream_jobs[s]) job->asic.stream = uint8_t(s % kEngines);
    // model order per stream number follows the stream order within each slot
    std::vector<TestJob*> model_order;
    for (int slot = 0; slot < kEngines; slot++)
      for (size_t s = slot; s < plans.size(); s += kEngines)
        for (TestJob* job : stream_jobs[s]) model_order.push_back(job);
    expect(model_order);

    size_t next_stream = 0;
    std::vector<int> active(kEngines, -1);
    auto stream_done = [&](int s) {
      for (TestJob* job : stream_jobs[s])
        if (!job->asic.ended) return false;
      return true;
    };
    auto feed = [&]() {
      for (int slot = 0; slot < kEngines; slot++) {
        if (active[slot] >= 0 && !stream_done(active[slot])) continue;
        // the next stream of this slot
        size_t candidate = active[slot] < 0 ? slot : active[slot] + kEngines;
        if (candidate >= plans.size()) continue;
        active[slot] = int(candidate);
        for (TestJob* job : stream_jobs[candidate]) {
          job->asic.tag = next_tag();
          link_.submit(&job->asic);
        }
        next_stream++;
      }
    };
    // Jobs end only on a received frame or a link reset, so the scan waits for one.
    uint64_t frames_seen = UINT64_MAX;
    bool done = false;
    auto all_done = [&]() {
      if (link_.stats.frames_in + link_.stats.link_resets == frames_seen) return done;
      frames_seen = link_.stats.frames_in + link_.stats.link_resets;
      feed();
      done = next_stream == plans.size();
      for (auto& job : jobs)
        if (!job->asic.ended) done = false;
      return done;
    };
    uint64_t start = now_;
    if (midway) {
      run_until([&] { return all_done() || now_ >= start + midway_after; }, limit_ps, "mid-traffic point");
      midway();
    }
    uint64_t next_progress = now_ + kMs;
    auto progress = [&]() {
      if (now_ >= next_progress) {
        next_progress += kMs;
        size_t ended = 0;
        for (auto& job : jobs) ended += job->asic.ended;
        std::printf("%.1f ms: %zu of %zu jobs ended, %zu of %zu streams started\n", now_ / 1e9, ended, jobs.size(),
                    next_stream, plans.size());
      }
      return all_done();
    };
    if (!run_until(progress, limit_ps, "every job's status")) {
      for (auto& job : jobs) {
        const AsicJob& asic = job->asic;
        if (asic.ended) continue;
        std::printf("  open: %s part %d tag %d, descriptor %s, input %zu of %zu sent in %d frames, credit %d, %s\n",
                    job->name.c_str(), job->part, asic.tag, asic.desc_queued ? "sent" : "not sent", asic.sent,
                    asic.input.size(), asic.frames, asic.credit, asic.input_acked ? "acknowledged" : "not acknowledged");
      }
    }
    // let the last acknowledges go out
    run_for(10 * kUs);
  }

  // CHECKS
  void check_jobs(const char* scenario) {
    int checked = 0;
    uint64_t bytes = 0;
    for (auto& holder : jobs) {
      TestJob& job = *holder;
      AsicJob& asic = job.asic;
      const hi::JobResult& expect = job.expect;
      std::string who = job.name + " part " + std::to_string(job.part) + " tag " + std::to_string(asic.tag);
      if (asic.ended_by_link_reset) {
        if (!job.reset_cut && !core_reset_done) fail(who + ": ended by a LINK_RESET that the scenario did not cause");
        std::printf("job %-32s part %d ended by LINK_RESET\n", job.name.c_str(), job.part);
        continue;
      }
      if (asic.statuses != 1) {
        fail(who + ": " + std::to_string(asic.statuses) + " statuses");
        continue;
      }
      const uint8_t* p = asic.status.data();
      auto le32 = [&](int at) { return p[at] | p[at + 1] << 8 | p[at + 2] << 16 | uint32_t(p[at + 3]) << 24; };
      int error = p[0];
      bool stream_end = p[1] & 1;
      int stream = p[2];
      int engine = p[3];
      uint32_t bytes_in = le32(4), bytes_out = le32(8), check = le32(12), cycles = le32(16);
      uint64_t blocks = std::max<uint64_t>(1, expect.blocks);
      // A job cannot end before its last input byte has crossed the link, so the link time replaces
      // the model's count when it is longer.
      uint64_t link_cycles = (asic.last_data_time - asic.first_data_time) * 90 / kUs;
      // The engines share the outbound link, so cycles in which the job's copier waited on a full
      // framing FIFO are the link's and are added to the bound.
      uint64_t held = engine < 4 ? asic.held_at_end[engine] - asic.held_at_start[engine] : 0;
      uint64_t bound = std::max<uint64_t>(expect.cycles, link_cycles) + held;
      double margin = 0.03 * double(bound) + 64.0 * double(blocks);
      std::printf("job %-32s part %d tag %3d engine %3d error %2d/%2d out %7u/%7zu cycles %8u, model %8" PRIu64
                  ", link %8" PRIu64 ", held %6" PRIu64 " (margin %.0f), input bytes %zu to %zu\n",
                  job.name.c_str(), job.part, asic.tag, engine, error, expect.error, bytes_out,
                  expect.output.size(), cycles, expect.cycles, link_cycles, held, margin, job.from,
                  job.from + asic.input.size());
      checked++;
      bytes += asic.output.size();
      if (p[1] & 0xFC || p[20] || p[21] || p[22] || p[23]) fail(who + ": reserved status bits set");
      if (stream != asic.stream) fail(who + ": status stream " + std::to_string(stream));
      if (engine >= kEngines && engine != 255) fail(who + ": status engine " + std::to_string(engine));

      if (error != expect.error && job.reset_errors.count(error)) {
        // cut by a reset: the data sent must be a prefix of the expected output
        if (asic.output.size() > expect.output.size() ||
            !std::equal(asic.output.begin(), asic.output.end(), expect.output.begin()))
          fail(who + ": output of a job cut by a reset is not a prefix of the expected output");
        continue;
      }
      if (error != expect.error) {
        fail(who + ": error " + hi::error_name(error) + ", model " + hi::error_name(expect.error) + " (bytes_in " +
             std::to_string(bytes_in) + "/" + std::to_string(expect.bytes_in) + ", check " + hex(check) + "/" +
             hex(expect.check) + ", output " + (asic.output == expect.output ? "equal" : "differs") + ")");
        continue;
      }
      if (stream_end != expect.stream_end) fail(who + ": stream_end " + std::to_string(stream_end));
      if (bytes_in != expect.bytes_in)
        fail(who + ": bytes_in " + std::to_string(bytes_in) + ", model " + std::to_string(expect.bytes_in));
      if (bytes_out != expect.bytes_out)
        fail(who + ": bytes_out " + std::to_string(bytes_out) + ", model " + std::to_string(expect.bytes_out));
      if (check != expect.check) fail(who + ": check " + hex(check) + ", model " + hex(expect.check));
      if (asic.output.size() != expect.output.size()) {
        fail(who + ": " + std::to_string(asic.output.size()) + " output bytes in DATA frames, model " +
             std::to_string(expect.output.size()));
      } else {
        auto diff = std::mismatch(asic.output.begin(), asic.output.end(), expect.output.begin());
        if (diff.first != asic.output.end())
          fail(who + ": output byte " + std::to_string(diff.first - asic.output.begin()) + " is " +
               std::to_string(*diff.first) + ", model " + std::to_string(*diff.second));
      }
      if (enforce_cycles && (double(cycles) > double(bound) + margin || double(cycles) < double(expect.cycles) - margin))
        fail(who + ": cycles " + std::to_string(cycles) + ", model " + std::to_string(expect.cycles) + ", link " +
             std::to_string(link_cycles) + ", held " + std::to_string(held));
    }
    if (checked == 0 && !jobs.empty()) fail("no job status was checked");
    std::printf("%s: %d statuses checked, %" PRIu64 " output bytes\n", scenario, checked, bytes);
  }

  void report_link() {
    const tb::LinkStats& s = link_.stats;
    std::printf("link: frames %" PRIu64 " out, %" PRIu64 " in, CRC drops %" PRIu64 ", naks %" PRIu64 " sent %" PRIu64
                " received, replays %" PRIu64 " (%" PRIu64 " on time-out), RESYNC %" PRIu64 ", LINK_RESET %" PRIu64
                "\n",
                s.frames_out, s.frames_in, s.crc_drops, s.naks_sent, s.naks_received, s.replays, s.timeouts,
                s.resyncs, s.link_resets);
    std::printf("ASIC clock drift seen %+.0f to %+.0f ppm, receiver locks %" PRIu64 ", losses %" PRIu64 "\n",
                in_.ppm_low, in_.ppm_high, out_.locks, out_.losses);
    if (top_->sdram_errors) fail("SDRAM model reports " + std::to_string(top_->sdram_errors) + " errors");
  }

  std::mt19937_64& random() { return random_; }

 private:
  Options options_;
  std::mt19937_64 random_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vtb_top> top_;
  tb::InboundPhy in_;
  tb::OutboundPhy out_;
  tb::AsicLink link_;
  uint64_t now_ = 0;
  int failures_ = 0;
  bool watchdog_ = false;
  bool was_in_reset_[4] = {true, true, true, true};
  bool was_requested_[4] = {};
  uint64_t toggles_[14] = {};
  bool last_pins_[14] = {};
  uint64_t next_report_ = 0;
  uint8_t tag_ = 1;
};

// CORPUS
std::vector<hi::CorpusStream> corpus;

const hi::CorpusStream& stream_named(const std::string& name) {
  for (auto& stream : corpus)
    if (stream.name == name) return stream;
  throw std::runtime_error("stream " + name + " is not in the manifest");
}

std::vector<const hi::CorpusStream*> group(const std::string& name) {
  std::vector<const hi::CorpusStream*> out;
  for (auto& stream : corpus)
    if (stream.group == name) out.push_back(&stream);
  if (out.empty()) throw std::runtime_error("no stream of group " + name + " in the manifest");
  return out;
}

StreamPlan whole(const hi::CorpusStream& stream) {
  StreamPlan plan;
  plan.source = &stream;
  plan.cuts = {stream.data.size()};
  return plan;
}

// Random cuts, one of them inside the first block header when the stream is long enough.
StreamPlan split(const hi::CorpusStream& stream, std::mt19937_64& random) {
  StreamPlan plan;
  plan.source = &stream;
  size_t size = stream.data.size();
  std::set<size_t> cuts;
  if (size > 64) cuts.insert(3 + random() % 37);
  int extra = int(random() % 4);
  for (int i = 0; i < extra && size > 2; i++) cuts.insert(1 + random() % (size - 1));
  cuts.insert(size);
  plan.cuts.assign(cuts.begin(), cuts.end());
  return plan;
}

// SCENARIOS
struct Scenario {
  const char* name;
  const char* checks;
  std::function<void(Bench&)> run;
  std::function<void(Bench&)> prepare = nullptr;  // before the link comes up
  const char* plusarg = nullptr;                    // for the models, such as the SDRAM's decay time
};

std::string chosen_stream;

void storage_and_crafted(Bench& bench, std::vector<StreamPlan>& plans, bool split_jobs) {
  for (auto* stream : group("storage")) plans.push_back(split_jobs ? split(*stream, bench.random()) : whole(*stream));
  for (auto* stream : group("crafted")) {
    if (stream->name == "worst_table" || stream->name.find("far") != std::string::npos ||
        stream->name.find("distance") != std::string::npos)
      continue;
    plans.push_back(split_jobs ? split(*stream, bench.random()) : whole(*stream));
  }
}

void run_reset(Bench& bench, int domain) {
  bench.enforce_cycles = false;
  std::vector<StreamPlan> plans;
  for (auto* stream : group("storage")) plans.push_back(whole(*stream));

  auto midway = [&bench, domain]() {
    tb::AsicLink& link = bench.link();
    uint64_t before = bench.now();
    if (domain == kCore) bench.core_reset_done = true;
    auto set = bench.spi(true, kSoftReset, 1u << domain);
    if (set.status != 0) bench.fail("SOFT_RESET write answered with status " + Bench::hex(set.status));
    bench.run_until([&] { return bench.domain_in_reset(domain); }, 10 * kUs, "the domain reset");
    std::printf("%s reset asserted %.2f us after the SPI access began, %zu jobs open\n", kDomainName[domain],
                (bench.now() - before) / 1e6, link.open.size());
    bench.run_for(5 * kUs);
    auto clear = bench.spi(true, kSoftReset, 0);
    if (clear.status != 0) bench.fail("SOFT_RESET clear answered with status " + Bench::hex(clear.status));

    // the Resets table, for every job open while the domain was held
    for (auto& job : bench.jobs) {
      AsicJob& asic = job->asic;
      if (!asic.desc_queued || asic.ended) continue;
      if (domain == kRx && !asic.input_acked) job->reset_errors.insert(hi::kLinkError);
      if (domain == kTx) job->reset_errors.insert(hi::kResetError);
      if (domain == kCore) job->reset_cut = true;
    }

    // a register access of the domain in the first SPI frame after its reset ends
    const uint16_t address[] = {kJobsDone, kLogHead, kRxRelocks, kTxFrames};
    if (!bench.run_until([&] { return !bench.domain_in_reset(domain); }, 2 * kMs, "the end of the domain reset"))
      return;
    auto read = bench.spi(false, address[domain], 0);
    const double domain_mhz[] = {90.0, 125.0, 150.0, 150.0};
    uint64_t released = bench.release_time[domain];
    uint64_t request = bench.request_after_release[domain];
    std::printf("%s register read: frame began %.3f us after the reset ended, its request reached the domain "
                "%.3f us (%.0f %s cycles) after, status %d, data %s\n",
                kDomainName[domain], (double(read.start) - double(released)) / 1e6,
                request ? (request - released) / 1e6 : -1.0, request ? (request - released) * domain_mhz[domain] / 1e6 : -1.0,
                kDomainName[domain], read.status, Bench::hex(read.data).c_str());
    if (!request) bench.fail("no register request reached the domain after its reset ended");
    if (read.status != 0)
      bench.fail(std::string("register read of the ") + kDomainName[domain] +
                 " domain after its reset ended answered with status " + std::to_string(read.status));
    if (bench.domain_in_reset(domain)) bench.fail(std::string("the ") + kDomainName[domain] + " reset came back");
  };
  bench.run_streams(plans, 3 * kMs, midway, 60 * kUs);
  if (domain == kCore && bench.link_resets_seen_ < 2) bench.fail("no LINK_RESET after the core reset");
  if (domain == kCore && bench.link().stats.last_reset_reason != 1)
    bench.fail("LINK_RESET after the core reset gives reason " + std::to_string(bench.link().stats.last_reset_reason));
}

#if TB_VARIANT == 1
#include "scenarios_b.inc"
#endif

std::vector<Scenario> scenarios() {
#if TB_VARIANT == 1
  return scenarios_b();
#endif
  return {
      {"smoke", "three storage streams, one job each",
       [](Bench& bench) {
         bench.run_streams({whole(stream_named("text_6k_l1_raw")), whole(stream_named("csv_8k_l9_zlib")),
                            whole(stream_named("random_4k_l6_gzip"))},
                           2 * kMs);
       }},
      {"random_init", "as smoke, every register starting from a random value",
       [](Bench& bench) {
         bench.run_streams({whole(stream_named("text_6k_l1_raw")), whole(stream_named("csv_8k_l9_zlib")),
                            whole(stream_named("random_4k_l6_gzip"))},
                           2 * kMs);
       }},
      {"multi", "storage and crafted streams four at a time, jobs cut at random bytes and inside the first header",
       [](Bench& bench) {
         std::vector<StreamPlan> plans;
         storage_and_crafted(bench, plans, true);
         bench.run_streams(plans, 8 * kMs);
       }},
      {"stalls", "short frames, lane pauses and withheld credits",
       [](Bench& bench) {
         bench.enforce_cycles = false;
         bench.link().stalls = true;
         bench.link().payload_min = 1;
         bench.link().payload_max = 96;
         std::vector<StreamPlan> plans;
         for (auto* stream : group("storage")) plans.push_back(split(*stream, bench.random()));
         bench.run_streams(plans, 8 * kMs);
       }},
      {"errors", "bit errors in every inbound and outbound frame type, replays",
       [](Bench& bench) {
         bench.enforce_cycles = false;
         tb::AsicLink& link = bench.link();
         for (int type = 1; type <= 4; type++) {
           link.corrupt_in[type] = 0.05;
           link.corrupt_out[type] = 0.05;
         }
         std::vector<StreamPlan> plans;
         for (auto* stream : group("storage")) plans.push_back(split(*stream, bench.random()));
         bench.run_streams(plans, 8 * kMs);
         const char* names[] = {"", "DESC/STATUS", "DATA", "CREDIT", "ACK", "CTRL"};
         for (int type = 1; type <= 5; type++) {
           std::printf("corrupted %s: %" PRIu64 " sent, %" PRIu64 " received\n", names[type],
                       link.stats.corrupt_sent[type], link.stats.corrupt_received[type]);
           if (!link.stats.corrupt_sent[type]) bench.fail(std::string("no inbound ") + names[type] + " frame was corrupted");
           if (!link.stats.corrupt_received[type])
             bench.fail(std::string("no outbound ") + names[type] + " frame was corrupted");
         }
         if (!link.stats.replays) bench.fail("no replay happened");
       },
       // the first frame of every type each way, the link reset handshake included
       [](Bench& bench) {
         for (int type = 1; type <= 5; type++) {
           bench.link().corrupt_in_first[type] = 1;
           bench.link().corrupt_out_first[type] = 1;
         }
       }},
      {"malformed", "every malformed stream cut mid-job, a later job of the failed stream, then a good stream",
       [](Bench& bench) {
         std::vector<StreamPlan> plans;
         auto good = group("storage");
         int n = 0;
         for (auto* stream : group("malformed")) {
           StreamPlan plan;
           plan.source = stream;
           size_t size = stream->data.size();
           size_t cut = size > 1 ? size - std::max<size_t>(1, size / 4) : size;
           plan.cuts = {cut, size};
           plan.follow = good[n++ % good.size()];
           plans.push_back(plan);
         }
         bench.run_streams(plans, 10 * kMs);
         // the good job after the failure runs on the failed stream's engine
         for (size_t i = 0; i + 2 < bench.jobs.size(); i += 3) {
           auto& first = bench.jobs[i]->asic;
           auto& follow = bench.jobs[i + 2]->asic;
           if (first.statuses == 1 && follow.statuses == 1 && first.status[3] != follow.status[3])
             bench.fail(bench.jobs[i]->name + ": the following good job ran on engine " +
                        std::to_string(follow.status[3]) + ", not " + std::to_string(first.status[3]));
         }
       }},
      {"far", "32 KB distances in fixed and dynamic blocks",
       [](Bench& bench) {
         bench.run_streams({whole(stream_named("fixed_far")), whole(stream_named("dynamic_far"))}, 4 * kMs);
       }},
      {"worst_table", "the worst code set, table-ready latency from the model",
       [](Bench& bench) {
         bench.run_streams({whole(stream_named("worst_table"))}, 4 * kMs);
         uint32_t worst = 0;
         for (auto& job : bench.jobs)
           for (uint32_t ready : job->expect.table_ready) worst = std::max(worst, ready);
         std::printf("model table-ready latency: worst %u cycles over %zu dynamic blocks, limit 1500\n", worst,
                     bench.jobs.empty() ? size_t(0) : bench.jobs[0]->expect.table_ready.size());
         if (worst == 0 || worst > 1500) bench.fail("table-ready latency " + std::to_string(worst));
       }},
      {"distances", "distances 1 to 40 at length 258, 31 to 40 back to back, literal then distance-1 runs",
       [](Bench& bench) {
         bench.run_streams({whole(stream_named("distance_sweep_dynamic")), whole(stream_named("distance_sweep_fixed")),
                            whole(stream_named("distance_runs")), whole(stream_named("literal_run"))},
                           4 * kMs);
       }},
      {"stream", "one stream of the manifest, named by --stream, in one job",
       [](Bench& bench) { bench.run_streams({whole(stream_named(chosen_stream))}, 20 * kMs); }},
      {"reset_core", "SOFT_RESET of the core in mid-traffic", [](Bench& bench) { run_reset(bench, kCore); }},
      {"reset_sdram", "SOFT_RESET of the SDRAM domain in mid-traffic", [](Bench& bench) { run_reset(bench, kSdram); }},
      {"reset_rx", "SOFT_RESET of the rx domain in mid-traffic", [](Bench& bench) { run_reset(bench, kRx); }},
      {"reset_tx", "SOFT_RESET of the tx domain in mid-traffic", [](Bench& bench) { run_reset(bench, kTx); }},
      {"corpus", "every stream of the manifest, output rate in simulated time",
       [](Bench& bench) {
         // Four engines share both links here, so the cycle counts are printed but not judged.
         bench.enforce_cycles = false;
         std::vector<StreamPlan> plans;
         for (auto& stream : corpus) plans.push_back(whole(stream));
         uint64_t start = bench.now();
         bench.run_streams(plans, 2000 * kMs);
         uint64_t bytes = 0, last = start;
         size_t ended = 0;
         for (auto& job : bench.jobs) {
           bytes += job->asic.output.size();
           if (job->asic.statuses) ended++, last = std::max(last, job->asic.ended_time);
         }
         double seconds = (last - start) * 1e-12;
         std::printf("output rate: %" PRIu64 " bytes of %zu jobs in %.3f ms of simulated time to the last status, "
                     "%.1f MB/s\n", bytes, ended, seconds * 1e3, seconds > 0 ? bytes / seconds / 1e6 : 0.0);
         if (ended != bench.jobs.size()) bench.fail("the output rate covers only the jobs that ended");
       }},
  };
}

int usage() {
  std::printf("usage: Vtb_top --scenario NAME --manifest FILE [--seed N] [--limit-us N] [--trace] [--plant]\n"
              "       Vtb_top --list\n");
  return 2;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  options.argc = argc;
  options.argv = argv;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) throw std::runtime_error("missing value after " + arg);
      return argv[++i];
    };
    try {
      if (arg == "--scenario") options.scenario = value();
      else if (arg == "--manifest") options.manifest = value();
      else if (arg == "--stream") options.stream = value();
      else if (arg == "--seed") options.seed = std::stoull(value());
      else if (arg == "--limit-us") options.limit_us = std::stoull(value());
      else if (arg == "--trace") options.trace = true;
      else if (arg == "--plant") options.plant = true;
      else if (arg == "--list") options.list = true;
      else if (arg.rfind("+verilator", 0) == 0) continue;
      else {
        std::printf("unknown argument %s\n", arg.c_str());
        return usage();
      }
    } catch (const std::exception& error) {
      std::printf("%s\n", error.what());
      return usage();
    }
  }

  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  auto all = scenarios();
  if (options.list) {
    for (auto& scenario : all) std::printf("%-12s %s\n", scenario.name, scenario.checks);
    return 0;
  }
  const Scenario* chosen = nullptr;
  for (auto& scenario : all)
    if (options.scenario == scenario.name) chosen = &scenario;
  if (!chosen || options.manifest.empty()) return usage();

  auto wall = std::chrono::steady_clock::now();
  int failures = 0;
  uint64_t simulated = 0;
  try {
    corpus = hi::read_corpus(options.manifest);
    chosen_stream = options.stream;
    if (chosen->plusarg) options.plusarg = chosen->plusarg;
    Bench bench(options);
    if (chosen->prepare) chosen->prepare(bench);
    if (bench.bring_up()) {
      chosen->run(bench);
      bench.check_jobs(chosen->name);
    }
    bench.report_link();
    failures = bench.failures();
    simulated = bench.now();
  } catch (const std::exception& error) {
    std::printf("FAIL: %s\n", error.what());
    failures++;
  }
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
  std::printf("SCENARIO %s %s: %d failures, %.1f us simulated, %.1f s wall\n", chosen->name,
              failures ? "FAIL" : "PASS", failures, simulated / 1e6, seconds);
  return failures ? 1 : 0;
}
