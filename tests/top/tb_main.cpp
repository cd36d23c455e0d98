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
constexpr uint16_t kClockStatus = 0x000C;
constexpr uint16_t kIrqStatus = 0x0010;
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
  std::string asic_fault;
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
  int required_error = -1;     // the one verdict allowed, for a job cut by a link event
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
    link_.fault = options.asic_fault;
    if (!options.asic_fault.empty()) std::printf("planted fault of the ASIC model: %s\n", options.asic_fault.c_str());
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
    if (next == UINT64_MAX) throw std::runtime_error("nothing left to simulate");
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

  tb::InboundPhy& inbound() { return in_; }
  int link_state() const { return top_->link_state; }
  int loss_count() const { return top_->loss_count; }
  bool open_at_loss(int tag) const { return (top_->loss_jobs[tag / 32] >> (tag % 32)) & 1; }
  bool receiver_locked() const { return top_->link_state & 2; }
  bool link_up_both_ways() const {
    return (top_->link_state & 6) == 6 && link_.mode == tb::AsicLink::kFrames && link_.link_ready;
  }

  void write_soft_reset(uint32_t bits) {
    auto answer = spi(true, kSoftReset, bits);
    if (answer.status != 0) fail("SOFT_RESET write of " + hex(bits) + " answered with status " + hex(answer.status));
  }

  // A domain reset held for a while over SPI, until the domain is out of reset again.
  void soft_reset(int domain, uint64_t hold_ps) {
    write_soft_reset(1u << domain);
    run_until([&] { return domain_in_reset(domain); }, 20 * kUs, std::string("the ") + kDomainName[domain] + " reset");
    run_for(hold_ps);
    write_soft_reset(0);
    run_until([&] { return !domain_in_reset(domain); }, 2 * kMs, std::string("the end of the ") + kDomainName[domain] + " reset");
  }

  // One job of its own stream number, with start, and with end unless it is cut short.
  TestJob* add_job(const hi::CorpusStream& stream, uint8_t number, size_t cut = 0) {
    auto job = std::make_unique<TestJob>();
    job->name = stream.name;
    job->asic.start = true;
    job->asic.end = cut == 0;
    job->asic.wrapper = stream.wrapper;
    job->asic.stream = number;
    job->asic.input.assign(stream.data.begin(), cut ? stream.data.begin() + long(cut) : stream.data.end());
    std::vector<TestJob*> order = {job.get()};
    expect(order);
    jobs.push_back(std::move(job));
    return jobs.back().get();
  }

  void submit(TestJob* job, int tag = -1) {
    job->asic.tag = tag >= 0 ? uint8_t(tag) : next_tag();
    link_.submit(&job->asic);
  }

  bool wait_ended(const std::vector<TestJob*>& list, uint64_t limit_ps, const std::string& what) {
    bool ended = run_until([&] {
      for (TestJob* job : list)
        if (!job->asic.ended) return false;
      return true;
    }, limit_ps, what);
    run_for(10 * kUs);
    return ended;
  }

  // Recorded frames of one type, FPGA to ASIC when outbound, for one tag or CTRL operation.
  std::vector<const tb::LinkEvent*> frames(bool outbound, uint8_t type, int tag = -1, int op = -1,
                                           uint64_t from = 0) const {
    std::vector<const tb::LinkEvent*> out;
    for (const auto& event : link_.history) {
      const tb::Frame& frame = event.frame;
      if (event.outbound != outbound || frame.type != type || event.time < from) continue;
      if (tag >= 0 && frame.tag != tag) continue;
      if (op >= 0 && (frame.payload.empty() || frame.payload[0] != op)) continue;
      out.push_back(&event);
    }
    return out;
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

      if (job.required_error >= 0) {
        if (error != job.required_error)
          fail(who + ": error " + hi::error_name(error) + ", the link event requires " +
               hi::error_name(job.required_error));
        else if (asic.output.size() > expect.output.size() ||
                 !std::equal(asic.output.begin(), asic.output.end(), expect.output.begin()))
          fail(who + ": output of a job cut by a link event is not a prefix of the expected output");
        continue;
      }
      if (error != expect.error && job.reset_errors.count(error)) {
        // cut by a reset: the data sent must be a prefix of the expected output
        if (asic.output.size() > expect.output.size() ||
            !std::equal(asic.output.begin(), asic.output.end(), expect.output.begin()))
          fail(who + ": output of a job cut by a reset is not a prefix of the expected output");
        continue;
      }
      if (error != expect.error) {
        auto diff = std::mismatch(asic.output.begin(), asic.output.end(), expect.output.begin(), expect.output.end());
        fail(who + ": error " + hi::error_name(error) + ", model " + hi::error_name(expect.error) + " (bytes_in " +
             std::to_string(bytes_in) + "/" + std::to_string(expect.bytes_in) + ", check " + hex(check) + "/" +
             hex(expect.check) + ", output " +
             (asic.output == expect.output ? "equal" : "differs from byte " + std::to_string(diff.first - asic.output.begin())) +
             ")");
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

void classify_open_jobs(Bench& bench);

void run_reset(Bench& bench, int domain) {
  bench.enforce_cycles = false;
  std::vector<StreamPlan> plans;
  for (auto* stream : group("storage")) plans.push_back(whole(*stream));

  auto midway = [&bench, domain]() {
    tb::AsicLink& link = bench.link();
    uint64_t before = bench.now();
    int losses_before = bench.loss_count();
    if (domain == kCore) bench.core_reset_done = true;
    auto set = bench.spi(true, kSoftReset, 1u << domain);
    if (set.status != 0) bench.fail("SOFT_RESET write answered with status " + Bench::hex(set.status));
    bench.run_until([&] { return bench.domain_in_reset(domain); }, 10 * kUs, "the domain reset");
    std::printf("%s reset asserted %.2f us after the SPI access began, %zu jobs open\n", kDomainName[domain],
                (bench.now() - before) / 1e6, link.open.size());
    if (domain == kRx) {
      if (!bench.run_until([&] { return bench.loss_count() > losses_before; }, 10 * kUs, "the loss to reach the core"))
        return;
      classify_open_jobs(bench);
    }
    bench.run_for(5 * kUs);
    auto clear = bench.spi(true, kSoftReset, 0);
    if (clear.status != 0) bench.fail("SOFT_RESET clear answered with status " + Bench::hex(clear.status));

    // the Resets table, for every job open while the domain was held
    for (auto& job : bench.jobs) {
      AsicJob& asic = job->asic;
      if (!asic.desc_queued || asic.ended) continue;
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

// LINK RULES
// Each scenario replays a counterexample of the link protocol model.

// The first bytes of a stream as a job of their own, cut where the model gives one DATA frame.
size_t one_frame_cut(const hi::CorpusStream& stream) {
  size_t best = 0;
  for (size_t cut = 8; cut < stream.data.size(); cut += 8) {
    hi::InflateModel model;
    hi::Job job;
    job.data = stream.data.data();
    job.size = cut;
    job.start = true;
    job.wrapper = stream.wrapper;
    size_t out = model.run(job).output.size();
    if (out > 512) break;
    if (out > 0) best = cut;
  }
  if (!best) throw std::runtime_error(stream.name + " has no cut with 1 to 512 output bytes");
  return best;
}

uint16_t le16_at(const std::vector<uint8_t>& bytes, size_t at) { return uint16_t(bytes[at] | bytes[at + 1] << 8); }

// The job's one DATA frame is cut on its way to the ASIC, each time it is sent, until the RESYNC arrives.
struct CutJob {
  TestJob* job = nullptr;
  bool cutting = true;
  uint16_t data_seq = 0;

  CutJob(Bench& bench, uint8_t number) {
    const auto& source = stream_named("text_6k_l1_raw");
    job = bench.add_job(source, number, one_frame_cut(source));
    bench.link().drop_received = [this](const tb::Frame& frame) {
      return cutting && frame.type == tb::kData && frame.tag == job->asic.tag;
    };
  }

  bool wait_sent(Bench& bench) {
    if (!bench.run_until([&] { return !bench.frames(true, tb::kData, job->asic.tag).empty(); }, 400 * kUs,
                         "the job's DATA frame"))
      return false;
    data_seq = bench.frames(true, tb::kData, job->asic.tag).front()->frame.seq;
    std::printf("DATA frame seq %u of tag %d cut\n", data_seq, job->asic.tag);
    return true;
  }
};

// RESYNC_ACK of the ASIC after a point in time, or nullptr.
const tb::LinkEvent* resync_answer(Bench& bench, uint64_t from) {
  auto answers = bench.frames(false, tb::kCtrl, -1, tb::kResyncAck, from);
  return answers.empty() ? nullptr : answers.front();
}

void link_status_waits_for_ack(Bench& bench) {
  tb::AsicLink& link = bench.link();
  link.record = true;
  CutJob cut(bench, 0);
  bench.submit(cut.job);
  if (!cut.wait_sent(bench)) return;

  // no status while the DATA frame is unacknowledged, replays included
  bench.run_for(15 * kUs);
  if (!bench.frames(true, tb::kStatus, cut.job->asic.tag).empty())
    bench.fail("a STATUS left before its DATA frame was acknowledged");

  uint64_t reset_at = bench.now();
  uint64_t resyncs = link.stats.resyncs;
  bench.soft_reset(kTx, 5 * kUs);
  bench.run_until([&] { return link.stats.resyncs > resyncs; }, 500 * kUs, "the RESYNC");
  cut.cutting = false;
  cut.job->required_error = hi::kResetError;
  bench.wait_ended({cut.job}, 500 * kUs, "the cut job's status");

  const tb::LinkEvent* answer = resync_answer(bench, reset_at);
  if (!answer) {
    bench.fail("no RESYNC_ACK after the tx reset");
  } else {
    std::printf("RESYNC_ACK for %u acknowledges %u, the DATA frame was %u\n", le16_at(answer->frame.payload, 2),
                answer->frame.ack, cut.data_seq);
    if (answer->frame.ack != cut.data_seq) bench.fail("RESYNC_ACK does not name the cut DATA frame as not accepted");
  }
  for (const auto* status : bench.frames(true, tb::kStatus, cut.job->asic.tag))
    if (!status->frame.payload.empty() && status->frame.payload[0] == hi::kOk) bench.fail("an OK status was sent");

  TestJob* later = bench.add_job(stream_named("random_4k_l6_gzip"), 1);
  bench.submit(later);
  bench.wait_ended({later}, 1 * kMs, "a job after the tx reset");
}

void link_resync_void_data(Bench& bench) {
  tb::AsicLink& link = bench.link();
  link.record = true;
  CutJob cut(bench, 0);
  bench.submit(cut.job);
  if (!cut.wait_sent(bench)) return;

  // The ASIC sends nothing more until it has taken the RESYNC.
  link.paused = true;
  uint64_t reset_at = bench.now();
  uint64_t resyncs = link.stats.resyncs;
  bench.soft_reset(kTx, 5 * kUs);
  bench.run_until([&] { return link.stats.resyncs > resyncs; }, 500 * kUs, "the RESYNC");
  cut.cutting = false;
  cut.job->required_error = hi::kResetError;
  TestJob* later = bench.add_job(stream_named("random_4k_l6_gzip"), 1);
  bench.submit(later);
  link.paused = false;
  bench.wait_ended({cut.job, later}, 1 * kMs, "both jobs' statuses");

  auto resyncs_sent = bench.frames(true, tb::kCtrl, -1, tb::kResync, reset_at);
  const tb::LinkEvent* answer = resync_answer(bench, reset_at);
  if (resyncs_sent.empty() || !answer) {
    bench.fail("no RESYNC and RESYNC_ACK after the tx reset");
    return;
  }
  uint16_t point = le16_at(resyncs_sent.front()->frame.payload, 2);
  std::printf("RESYNC to %u answered with acknowledge %u, the DATA frame was %u\n", point, answer->frame.ack,
              cut.data_seq);
  if (answer->frame.ack != cut.data_seq) bench.fail("RESYNC_ACK acknowledges past the cut DATA frame");
  if (point == cut.data_seq) bench.fail("the RESYNC number is the cut DATA frame's");

  // the descriptor sent after the answer still acknowledges the cut frame, and the core takes it
  auto descriptors = bench.frames(false, tb::kDesc, later->asic.tag, -1, answer->time);
  if (descriptors.empty()) {
    bench.fail("no descriptor after the RESYNC_ACK");
  } else {
    std::printf("descriptor after the answer acknowledges %u\n", descriptors.front()->frame.ack);
    if (descriptors.front()->frame.ack != cut.data_seq)
      bench.fail("the descriptor's acknowledge moved with the RESYNC number");
  }
}

void link_tag_reuse_across_tx_reset(Bench& bench) {
  tb::AsicLink& link = bench.link();
  link.record = true;
  const auto& source = stream_named("text_6k_l1_raw");
  TestJob* first = bench.add_job(source, 0, one_frame_cut(source));
  bench.submit(first);

  // The ASIC holds back the acknowledge of the status until the tx reset is over.
  if (!bench.run_until([&] {
        if (first->asic.ended) link.paused = true;
        return first->asic.ended;
      }, 500 * kUs, "the first job's status"))
    return;
  uint8_t tag = first->asic.tag;
  uint16_t status_seq = bench.frames(true, tb::kStatus, tag).back()->frame.seq;
  TestJob* reuse = bench.add_job(stream_named("random_4k_l6_gzip"), 1);
  bench.submit(reuse, tag);

  bench.soft_reset(kTx, 5 * kUs);
  uint64_t reset_end = bench.now();
  link.paused = false;
  bench.wait_ended({reuse}, 1 * kMs, "the job that reuses the tag");

  auto descriptors = bench.frames(false, tb::kDesc, tag, -1, reset_end);
  const tb::LinkEvent* answer = resync_answer(bench, reset_end);
  if (descriptors.empty() || !answer) {
    bench.fail("no descriptor or no RESYNC_ACK after the tx reset");
    return;
  }
  std::printf("status seq %u, the reusing descriptor acknowledges %u at %.3f us, RESYNC_ACK at %.3f us\n",
              status_seq, descriptors.front()->frame.ack, descriptors.front()->time / 1e6, answer->time / 1e6);
  if (descriptors.front()->time > answer->time) bench.fail("the descriptor did not arrive before RESYNC_ACK");
  if (descriptors.front()->frame.ack != uint16_t(status_seq + 1))
    bench.fail("the descriptor does not acknowledge the first job's status");
  int statuses = 0;
  for (const auto* status : bench.frames(true, tb::kStatus, tag, -1, reset_end)) statuses += !status->corrupt;
  if (statuses != 1) bench.fail(std::to_string(statuses) + " statuses for the tag after the tx reset, not one");
}

void link_nak_cancelled_by_resync(Bench& bench) {
  tb::AsicLink& link = bench.link();
  link.record = true;
  const auto& source = stream_named("text_6k_l1_raw");
  TestJob* job = bench.add_job(source, 0, one_frame_cut(source));
  bench.submit(job);

  // The ASIC takes the DATA frame but sends nothing, so the FPGA's replay brings a duplicate and a nak is owed.
  if (!bench.run_until([&] {
        if (job->asic.has_output) link.paused = true;
        return job->asic.has_output;
      }, 400 * kUs, "the DATA frame"))
    return;
  uint16_t data_seq = job->asic.last_output_seq;
  if (!bench.run_until([&] { return link.nak_owed(); }, 60 * kUs, "a nak owed for the replayed DATA frame")) return;

  uint64_t reset_at = bench.now();
  uint64_t resyncs = link.stats.resyncs;
  bool owed = false;
  bench.soft_reset(kTx, 5 * kUs);
  bench.run_until([&] {
    if (link.stats.resyncs > resyncs) return true;
    owed = link.nak_owed();
    return false;
  }, 500 * kUs, "the RESYNC");
  uint64_t resync_at = bench.now();
  link.paused = false;
  bench.wait_ended({job}, 500 * kUs, "the job's status");

  std::printf("nak owed as the RESYNC arrived: %s\n", owed ? "yes" : "no");
  if (!owed) bench.fail("no nak was owed when the RESYNC arrived");
  for (const auto* ack : bench.frames(false, tb::kAck, -1, -1, resync_at))
    if (ack->frame.nak) bench.fail("a nak for " + std::to_string(ack->frame.ack) + " left after the RESYNC");
  const tb::LinkEvent* answer = resync_answer(bench, reset_at);
  if (!answer) {
    bench.fail("no RESYNC_ACK after the tx reset");
  } else {
    std::printf("RESYNC_ACK acknowledges %u, the DATA frame was %u\n", answer->frame.ack, data_seq);
    if (answer->frame.ack != uint16_t(data_seq + 1)) bench.fail("RESYNC_ACK does not acknowledge the taken DATA frame");
  }
}

void link_lost_nak(Bench& bench) {
  tb::AsicLink& link = bench.link();
  link.record = true;
  bool losing = true;
  link.drop_received = [&](const tb::Frame&) { return losing; };
  const auto& text = stream_named("text_6k_l1_raw");
  const auto& csv = stream_named("csv_8k_l6_raw");
  TestJob* first = bench.add_job(text, 0, one_frame_cut(text));
  TestJob* second = bench.add_job(csv, 1, one_frame_cut(csv));
  bench.submit(first);
  bench.submit(second);

  // Everything the FPGA sends is lost until the ASIC's first replay has been answered.
  if (!bench.run_until([&] { return link.stats.timeouts >= 1; }, 100 * kUs, "the ASIC's first replay")) return;
  bench.run_for(3 * kUs);
  losing = false;
  int naks = 0;
  for (const auto* ack : bench.frames(true, tb::kAck)) naks += ack->frame.nak && ack->corrupt;
  std::printf("%d naks of the FPGA lost\n", naks);
  if (naks == 0) bench.fail("the FPGA sent no nak for the replayed descriptors");

  if (!bench.run_until([&] { return link.stats.timeouts >= 2; }, 100 * kUs, "the ASIC's second replay")) return;
  uint64_t second_replay = bench.now();
  bool freed = bench.run_until([&] { return link.retained() == 0; }, 10 * kUs, "the ASIC's retain buffer to empty");
  int acks = 0;
  for (const auto* ack : bench.frames(true, tb::kAck, -1, -1, second_replay)) acks += !ack->frame.nak && !ack->corrupt;
  std::printf("%d plain ACKs after the second replay, retain buffer %s %.3f us after it\n", acks,
              freed ? "empty" : "still full", (bench.now() - second_replay) / 1e6);
  if (acks == 0) bench.fail("no ACK answered the replayed duplicates");
  bench.wait_ended({first, second}, 1 * kMs, "both jobs' statuses");
}

void link_link_reset_repeated(Bench& bench) {
  tb::AsicLink& link = bench.link();
  link.record = true;
  TestJob* open_a = bench.add_job(stream_named("text_48k_l9_gzip"), 0);
  TestJob* open_b = bench.add_job(stream_named("mixed_24k_l6_raw"), 1);
  bench.submit(open_a);
  bench.submit(open_b);
  bench.run_for(40 * kUs);
  for (TestJob* job : {open_a, open_b})
    if (job->asic.desc_queued && !job->asic.ended) job->reset_cut = true;

  // The first answer is held past the repeat timer, and the repeat is kept back until a new job is open.
  uint64_t acted = link.stats.link_resets, ignored = link.stats.link_resets_ignored;
  link.hold_reset_ack = true;
  link.defer_received = [&](const tb::Frame& frame) {
    return frame.type == tb::kCtrl && frame.payload.size() == 4 && frame.payload[0] == tb::kLinkReset &&
           link.stats.link_resets > acted;
  };
  bench.soft_reset(kCore, 5 * kUs);
  if (!bench.run_until([&] { return link.deferred() > 0; }, 100 * kUs, "the repeated LINK_RESET")) return;
  int epoch = link.stats.last_reset_epoch;
  link.hold_reset_ack = false;
  TestJob* fresh = bench.add_job(stream_named("random_4k_l6_gzip"), 2);
  bench.submit(fresh);
  if (!bench.run_until([&] { return !bench.frames(false, tb::kDesc, fresh->asic.tag).empty(); }, 100 * kUs,
                       "the new job's descriptor"))
    return;
  bench.run_for(1 * kUs);
  link.defer_received = nullptr;
  link.release_deferred();
  std::printf("LINK_RESET epoch %d: acted on %" PRIu64 ", answered without acting %" PRIu64 "\n", epoch,
              link.stats.link_resets - acted, link.stats.link_resets_ignored - ignored);
  if (link.stats.link_resets - acted != 1 || link.stats.link_resets_ignored - ignored != 1)
    bench.fail("the ASIC did not act on exactly one of the two LINK_RESETs");
  bench.wait_ended({fresh}, 1 * kMs, "the new job's status");

  // a second core reset carries a new epoch, and the ASIC acts on it
  acted = link.stats.link_resets;
  bench.soft_reset(kCore, 5 * kUs);
  bench.run_until([&] { return link.stats.link_resets > acted; }, 200 * kUs, "the ASIC to act on the next LINK_RESET");
  std::printf("next LINK_RESET epoch %d\n", link.stats.last_reset_epoch);
  if (link.stats.last_reset_epoch == epoch) bench.fail("the second core reset kept the epoch");
  TestJob* last = bench.add_job(stream_named("csv_8k_l9_zlib"), 3);
  bench.run_for(40 * kUs);
  bench.submit(last);
  bench.wait_ended({last}, 1 * kMs, "a job after the second core reset");
}

// The core's own side of RESYNC, which the protocol model leaves out: a descriptor is lost, the ASIC
// sends RESYNC at once, and the answer must name the descriptor as not accepted.
void link_asic_resync(Bench& bench) {
  tb::AsicLink& link = bench.link();
  link.record = true;
  TestJob* job = bench.add_job(stream_named("random_4k_l6_gzip"), 0);
  bool lost = false;
  link.drop_sent = [&](const tb::Frame& frame) {
    if (lost || frame.type != tb::kDesc || frame.tag != job->asic.tag) return false;
    lost = true;
    link.resync();
    return true;
  };
  bench.submit(job);
  bench.wait_ended({job}, 1 * kMs, "the job's status");

  auto descriptors = bench.frames(false, tb::kDesc, job->asic.tag);
  auto resyncs = bench.frames(false, tb::kCtrl, -1, tb::kResync);
  auto answers = bench.frames(true, tb::kCtrl, -1, tb::kResyncAck);
  if (descriptors.size() < 2 || resyncs.empty() || answers.empty()) {
    bench.fail("expected a lost descriptor, a RESYNC, its answer and the descriptor again");
    return;
  }
  uint16_t lost_seq = descriptors.front()->frame.seq;
  uint16_t point = le16_at(resyncs.front()->frame.payload, 2);
  std::printf("descriptor seq %u lost, RESYNC to %u, RESYNC_ACK for %u acknowledges %u, descriptor again as %u\n",
              lost_seq, point, le16_at(answers.front()->frame.payload, 2), answers.front()->frame.ack,
              descriptors.back()->frame.seq);
  if (le16_at(answers.front()->frame.payload, 2) != point) bench.fail("RESYNC_ACK does not repeat the RESYNC number");
  if (answers.front()->frame.ack != lost_seq) bench.fail("RESYNC_ACK does not name the lost descriptor as not accepted");
  if (descriptors.back()->frame.seq != point) bench.fail("the descriptor was not sent again under the RESYNC number");
}

// LOSS OF CLOCK AND FRAMING

// Every job whose descriptor the core had taken, and whose STATUS it had not yet numbered, when the loss
// reached it must end with exactly one LINK_ERROR. Every other job keeps its model verdict.
void classify_open_jobs(Bench& bench) {
  int input_open = 0, input_sent = 0, input_acked = 0;
  for (int tag = 0; tag < 256; tag++) {
    if (!bench.open_at_loss(tag)) continue;
    TestJob* found = nullptr;
    for (auto& job : bench.jobs)
      if (job->asic.tag == tag && job->asic.desc_queued && !job->asic.ended) found = job.get();
    if (!found) {
      bench.fail("tag " + std::to_string(tag) + " was open in the core at the loss, but at the ASIC it is not");
      continue;
    }
    found->required_error = hi::kLinkError;
    if (found->asic.input_acked) input_acked++;
    else if (found->asic.sent == found->asic.input.size()) input_sent++;
    else input_open++;
  }
  int later = 0;
  for (auto& job : bench.jobs) later += job->asic.desc_queued && !job->asic.ended && job->required_error < 0;
  std::printf("jobs open in the core at the loss, each to end with LINK_ERROR: %d with input still to send, "
              "%d with all input sent, %d with all input acknowledged. %d other jobs open at the ASIC\n",
              input_open, input_sent, input_acked, later);
  if (input_open + input_sent + input_acked == 0) bench.fail("no job was open in the core at the loss");
}

void check_registers(Bench& bench, bool clock_lost, const char* when) {
  auto id = bench.spi(false, 0x0000, 0);
  auto jobs = bench.spi(false, kJobsDone, 0);
  auto clock = bench.spi(false, kClockStatus, 0);
  auto relocks = bench.spi(false, kRxRelocks, 0);
  std::printf("registers %s: ID %s status %d, JOBS_DONE %u status %d, CLOCK_STATUS 0x%02X status %d, "
              "RX_RELOCKS %s status %d\n", when, Bench::hex(id.data).c_str(), id.status, jobs.data, jobs.status,
              clock.data, clock.status, Bench::hex(relocks.data).c_str(), relocks.status);
  if (id.status != 0 || id.data != 0x48494641) bench.fail(std::string("ID register ") + when);
  if (jobs.status != 0) bench.fail(std::string("JOBS_DONE not answered ") + when);
  if (clock.status != 0) bench.fail(std::string("CLOCK_STATUS not answered ") + when);
  if (relocks.status & 2) bench.fail(std::string("RX_RELOCKS access still open at its status ") + when);
  if (clock_lost && (relocks.status != 1 || relocks.data != 0xDEAD0002))
    bench.fail(std::string("RX_RELOCKS without the rx clock: not the bridge error ") + when);
}

// The clock comes back at a new phase, with new lane skews.
uint64_t resume_clock(Bench& bench, uint64_t lost_at) {
  std::uniform_real_distribution<double> skew(0.0, tb::kBitPs * 0.98);
  double skews[7];
  for (double& value : skews) value = skew(bench.random());
  double phase = std::uniform_real_distribution<double>(0.0, tb::kBitPs)(bench.random());
  bench.inbound().resume(bench.now(), phase, skews);
  std::printf("clock back after %.1f us with phase %.0f ps, inbound skew ps:", (bench.now() - lost_at) / 1e6, phase);
  for (double value : skews) std::printf(" %.0f", value);
  std::printf("\n");
  return bench.now();
}

void run_loss(Bench& bench, bool clock, uint64_t outage) {
  bench.enforce_cycles = false;
  std::vector<StreamPlan> plans;
  for (auto* stream : group("storage")) plans.push_back(whole(*stream));

  auto midway = [&bench, clock, outage]() {
    tb::AsicLink& link = bench.link();
    tb::InboundPhy& phy = bench.inbound();
    auto relocks_before = bench.spi(false, kRxRelocks, 0);
    int losses_before = bench.loss_count();
    uint64_t lost_at = bench.now();
    if (clock) {
      phy.stop();
      link.abort_frame();
    } else {
      phy.invert_frame = true;
    }
    if (!bench.run_until([&] { return !bench.receiver_locked(); }, 50 * kUs, "the receiver to drop")) return;
    std::printf("receiver dropped %.3f us after the %s\n", (bench.now() - lost_at) / 1e6,
                clock ? "clock stopped" : "frame lane was inverted");
    if (!bench.run_until([&] { return bench.loss_count() > losses_before; }, 10 * kUs, "the loss to reach the core"))
      return;
    classify_open_jobs(bench);
    uint64_t back_at = bench.now();
    if (!clock) phy.invert_frame = false;

    if (clock) {
      check_registers(bench, true, "during the loss");
      if (outage > 1 * kMs) {
        bench.run_until([&] { return bench.now() >= lost_at + outage / 2; }, outage, "half of the outage");
        check_registers(bench, true, "half way through the loss");
      }
      bench.run_until([&] { return bench.now() >= lost_at + outage; }, outage + kMs, "the end of the outage");
      back_at = resume_clock(bench, lost_at);
    } else {
      check_registers(bench, false, "during the loss");
    }

    bool locked = bench.run_until([&] { return bench.receiver_locked(); }, 1500 * kUs, "the receiver to lock");
    uint64_t locked_at = bench.now();
    bool up = locked && bench.run_until([&] { return bench.link_up_both_ways(); }, 1500 * kUs, "the link to come up");
    std::printf("relock: receiver locked %.1f us and link up both ways %.1f us after the %s\n",
                (locked_at - back_at) / 1e6, (bench.now() - back_at) / 1e6,
                clock ? "clock's return" : "frame lane was restored");
    if (up && bench.now() - back_at > 1 * kMs) bench.fail("relock later than 1 ms");

    check_registers(bench, false, "after the relock");
    auto relocks = bench.spi(false, kRxRelocks, 0);
    auto clock_status = bench.spi(false, kClockStatus, 0);
    auto irq = bench.spi(false, kIrqStatus, 0);
    if (relocks.data != relocks_before.data + 1)
      bench.fail("RX_RELOCKS went from " + std::to_string(relocks_before.data) + " to " + std::to_string(relocks.data));
    if ((clock_status.data & 0x78) != 0x78) bench.fail("CLOCK_STATUS " + Bench::hex(clock_status.data) + " after the relock");
    if (!(irq.data & 1)) bench.fail("the link-lost interrupt bit is not set");
  };
  bench.run_streams(plans, 3 * kMs + outage, midway, 60 * kUs);
}
#if TB_VARIANT == 1
#include "scenarios_b.inc"
#endif

// Jobs whose input is all in and whose statuses wait for their DATA frames' acknowledge meet a clock loss.
// Both must end with LINK_ERROR, and the next job of the first one's stream finds it failed.
void loss_after_input(Bench& bench) {
  tb::AsicLink& link = bench.link();
  link.record = true;
  const auto& text = stream_named("text_6k_l1_raw");
  const auto& csv = stream_named("csv_8k_l6_raw");
  size_t text_cut = one_frame_cut(text);
  TestJob* first = bench.add_job(text, 0, text_cut);
  TestJob* other = bench.add_job(csv, 1, one_frame_cut(csv));
  bool cutting = true;
  link.drop_received = [&](const tb::Frame& frame) {
    return cutting && frame.type == tb::kData && (frame.tag == first->asic.tag || frame.tag == other->asic.tag);
  };
  bench.submit(first);
  bench.submit(other);
  if (!bench.run_until([&] {
        return !bench.frames(true, tb::kData, first->asic.tag).empty() &&
               !bench.frames(true, tb::kData, other->asic.tag).empty();
      }, 400 * kUs, "both jobs' DATA frames"))
    return;
  bench.run_for(10 * kUs);
  if (first->asic.ended || other->asic.ended) bench.fail("a status left before its DATA frame was acknowledged");

  int losses_before = bench.loss_count();
  uint64_t lost_at = bench.now();
  bench.inbound().stop();
  link.abort_frame();
  if (!bench.run_until([&] { return bench.loss_count() > losses_before; }, 50 * kUs, "the loss to reach the core"))
    return;
  classify_open_jobs(bench);
  if (first->required_error != hi::kLinkError || other->required_error != hi::kLinkError)
    bench.fail("the two jobs were not open in the core at the loss");
  bench.run_until([&] { return bench.now() >= lost_at + 50 * kUs; }, 100 * kUs, "the end of the outage");
  resume_clock(bench, lost_at);
  if (!bench.run_until([&] { return bench.link_up_both_ways(); }, 1500 * kUs, "the link to come up")) return;
  cutting = false;
  bench.wait_ended({first, other}, 500 * kUs, "the statuses of the jobs cut by the loss");

  // the stream's next job, without start
  auto next = std::make_unique<TestJob>();
  next->name = text.name;
  next->part = 1;
  next->from = text_cut;
  next->asic.end = true;
  next->asic.wrapper = text.wrapper;
  next->asic.input.assign(text.data.begin() + long(text_cut), text.data.end());
  next->required_error = hi::kStreamFailed;
  TestJob* after = next.get();
  bench.jobs.push_back(std::move(next));
  TestJob* fresh = bench.add_job(stream_named("random_4k_l6_gzip"), 2);
  bench.submit(after);
  bench.submit(fresh);
  bench.wait_ended({after, fresh}, 1 * kMs, "the jobs after the loss");
}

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
      {"link_status_waits_for_ack", "no status before its DATA frame is acknowledged, then a tx reset voids it",
       link_status_waits_for_ack},
      {"link_resync_void_data", "a cut DATA frame, a tx reset, and acknowledges that stay below the RESYNC number",
       link_resync_void_data},
      {"link_tag_reuse_across_tx_reset", "a tag reused by a descriptor that acknowledges its last status, "
       "across a tx reset", link_tag_reuse_across_tx_reset},
      {"link_nak_cancelled_by_resync", "a nak owed for a replayed DATA frame is cancelled by the RESYNC",
       link_nak_cancelled_by_resync},
      {"link_lost_nak", "the FPGA's nak is lost, and the next replay's duplicates are answered by an ACK",
       link_lost_nak},
      {"link_link_reset_repeated", "a repeated LINK_RESET answered after a new job opened, then a new epoch",
       link_link_reset_repeated},
      {"link_asic_resync", "a lost descriptor and the ASIC's own RESYNC, answered by the core",
       link_asic_resync},
      {"loss_after_input", "two jobs with all input in and statuses waiting for acknowledges, a clock loss, "
       "then the next job of one's stream", loss_after_input},
      {"clock_loss", "the forwarded clock stopped for 100 us in mid-traffic, back with new phase and skews",
       [](Bench& bench) { run_loss(bench, true, 100 * kUs); }},
      {"clock_loss_long", "the forwarded clock stopped for 2 ms in mid-traffic, back with new phase and skews",
       [](Bench& bench) { run_loss(bench, true, 2 * kMs); }},
      {"framing_loss", "the frame lane inverted in mid-traffic until framing is lost",
       [](Bench& bench) { run_loss(bench, false, 0); }},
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

// Scenarios of the link rules and of the port-level behaviour, each file adding its own
#include "scenarios_link_rules.inc"
#include "scenarios_port_rules.inc"

// Scenarios that another bench compiles into this harness from its own file
#ifdef TB_MORE_SCENARIOS
#include TB_MORE_SCENARIOS
#endif

int usage() {
  std::printf("usage: Vtb_top --scenario NAME --manifest FILE [--seed N] [--limit-us N] [--trace] [--plant]\n"
              "               [--asic-fault ack-follows-expected|nak-after-resync|no-epoch]\n"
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
      else if (arg == "--asic-fault") options.asic_fault = value();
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
  add_link_rule_scenarios(all);
  add_port_rule_scenarios(all);
#ifdef TB_MORE_SCENARIOS
  add_more_scenarios(all);
#endif
  if (options.list) {
    for (auto& scenario : all) std::printf("%-12s %s\n", scenario.name, scenario.checks);
    return 0;
  }
  const Scenario* chosen = nullptr;
  for (auto& scenario : all)
    if (options.scenario == scenario.name) chosen = &scenario;
  if (!chosen || options.manifest.empty()) return usage();
  if (!options.asic_fault.empty() &&
      std::find(std::begin(tb::kAsicFaults), std::end(tb::kAsicFaults), options.asic_fault) == std::end(tb::kAsicFaults)) {
    std::printf("unknown ASIC model fault %s\n", options.asic_fault.c_str());
    return usage();
  }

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
