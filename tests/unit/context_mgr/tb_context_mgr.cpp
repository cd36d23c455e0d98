#include <cinttypes>
#include <cstdio>
#include <array>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vcontext_mgr.h"
#include "verilated.h"

namespace {

constexpr int kEngines = 3;
constexpr int kStreams = 8;
int record_beats = 0;  // learnt from the first record command, as the bench has no view of the package
enum State { kIdle = 0, kActive = 1, kSaving = 2, kSuspended = 3, kRestoring = 4, kFailed = 5 };
enum Answer { kWait = 0, kDrain = 1, kTaken = 2 };
const char* kStateName[] = {"idle", "active", "saving", "suspended", "restoring", "failed"};

int failures = 0;
int checks = 0;

#define CHECK(condition, ...)                                   \
  do {                                                          \
    checks++;                                                   \
    if (!(condition)) {                                         \
      failures++;                                               \
      if (failures <= 40) {                                     \
        std::printf("FAIL cycle %" PRIu64 ": ", bench_cycle);   \
        std::printf(__VA_ARGS__);                               \
        std::printf("\n");                                      \
      }                                                         \
    }                                                           \
  } while (0)

uint64_t bench_cycle = 0;

// Window beats and beat contents of a stream's context after a given number of jobs.
int window_of(int stream, int version) { return (stream * 13 + version * 7) % 50; }
uint64_t beat_of(int stream, int version, int index) {
  uint64_t x = (uint64_t(stream) << 48) ^ (uint64_t(version) << 32) ^ uint64_t(index) * 0x9E3779B97F4A7C15ull;
  return x ^ (x >> 29);
}

// ENGINE
// Holds one stream's context, a version counted in jobs, and moves it as the
// context port does: the record first, the stream and version in beat 0.
struct Engine {
  int held = -1, version = 0;
  bool failed = false;
  int job_left = 0;                // cycles of a running job
  enum { kQuiet, kSaving, kRestoring, kRebuild } phase = kQuiet;
  int beat = 0, beats = 0, rebuild_left = 0;
  int restore_stream = -1, restore_version = -1;
};

// SDRAM SIDE OF THE CONTEXT PATH
struct Sdram {
  std::deque<std::array<uint64_t, 3>> commands;  // write, beat address, beats
  std::deque<uint64_t> write_fifo, read_fifo;
  std::map<uint64_t, uint64_t> memory;
  bool busy = false, writing = false;
  uint64_t address = 0, left = 0;
  int reset_left = 0;
  bool lost_pulse = false;
  bool plant = false;          // one window beat read back with a bit flipped
  std::mt19937_64* random = nullptr;

  bool in_reset() const { return reset_left > 0; }
  void reset(int cycles) {
    reset_left = cycles;
    commands.clear();
    write_fifo.clear();
    read_fifo.clear();
    busy = false;
    lost_pulse = true;
  }
  void step() {
    if (reset_left > 0) reset_left--;
    if (in_reset()) return;
    if (!busy && !commands.empty()) {
      auto c = commands.front();
      commands.pop_front();
      busy = c[2] != 0;
      writing = c[0];
      address = c[1];
      left = c[2];
    }
    if (busy && (*random)() % 4 != 0) {
      if (writing && !write_fifo.empty()) {
        memory[address++] = write_fifo.front();
        write_fifo.pop_front();
        busy = --left != 0;
      } else if (!writing && read_fifo.size() < 512) {
        uint64_t word = memory.count(address) ? memory[address] : 0;
        if (plant && (address & 8191) < 4096) {
          word ^= 1;
          plant = false;
        }
        read_fifo.push_back(word);
        address++;
        busy = --left != 0;
      }
    }
  }
};

class Bench {
 public:
  explicit Bench(uint64_t seed, bool plant) : random_(seed), plant_(plant) {
    context_.reset(new VerilatedContext);
    dut_.reset(new Vcontext_mgr(context_.get()));
    sdram_.random = &random_;
    sdram_.plant = plant;
    dut_->rst = 1;
    dut_->clear = 1;
    for (int i = 0; i < 4; i++) tick();
    dut_->rst = 0;
    dut_->clear = 0;
    run(900);  // the table's first sweep
  }

  ~Bench() { dut_->final(); }

  // CLOCK
  void tick() {
    Vcontext_mgr& d = *dut_;
    // inputs
    d.ctx_cmd_ready = !sdram_.in_reset() && sdram_.commands.size() < 4;
    d.ctx_wr_ready = !sdram_.in_reset() && sdram_.write_fifo.size() < 32;
    d.ctx_rd_valid = !sdram_.in_reset() && !sdram_.read_fifo.empty();
    d.ctx_rd_data = sdram_.read_fifo.empty() ? 0 : sdram_.read_fifo.front();
    d.ctx_lost = lost_next_;
    lost_next_ = sdram_.lost_pulse;
    sdram_.lost_pulse = false;
    uint32_t busy = 0, failed = 0, out_valid = 0, in_ready = 0;
    uint64_t windows = 0;
    for (int e = 0; e < kEngines; e++) {
      Engine& g = engines_[e];
      busy |= uint32_t(g.phase != Engine::kQuiet || g.job_left > 0) << e;
      failed |= uint32_t(g.failed) << e;
      out_valid |= uint32_t(g.phase == Engine::kSaving) << e;
      in_ready |= uint32_t(g.phase == Engine::kRestoring) << e;
      windows |= uint64_t(g.held >= 0 ? window_of(g.held, g.version) : 0) << (13 * e);
      uint64_t beat = g.beat == 0 ? (0xC0DEull << 48) | (uint64_t(g.held & 255) << 40) |
                                        (uint64_t(g.version) << 16) | uint64_t(window_of(g.held, g.version))
                                  : beat_of(g.held, g.version, g.beat);
      d.engine_out_data[e * 2] = uint32_t(beat);
      d.engine_out_data[e * 2 + 1] = uint32_t(beat >> 32);
    }
    d.engine_window_beats = windows;
    d.engine_busy = busy;
    d.engine_failed = failed;
    d.engine_out_valid = out_valid;
    d.engine_in_ready = in_ready;

    d.clk = 0;
    d.eval();
    // sample the handshakes of this cycle
    bool cmd = d.ctx_cmd_valid && d.ctx_cmd_ready;
    std::array<uint64_t, 3> command = {d.ctx_cmd_write, d.ctx_cmd_addr, d.ctx_cmd_beats};
    bool wr = d.ctx_wr_valid && d.ctx_wr_ready;
    uint64_t wr_data = d.ctx_wr_data;
    bool rd = d.ctx_rd_valid && d.ctx_rd_ready;
    uint32_t out_ready = d.engine_out_ready, in_valid = d.engine_in_valid;
    uint64_t in_data = d.engine_in_data;
    uint32_t save = d.engine_save, restore = d.engine_restore, poison = d.engine_poison;
    d.clk = 1;
    d.eval();
    bench_cycle++;

    if (cmd) {
      sdram_.commands.push_back(command);
      if ((command[1] & 8191) == 4096) record_beats = int(command[2]);
    }
    if (wr) sdram_.write_fifo.push_back(wr_data);
    if (rd) sdram_.read_fifo.pop_front();
    sdram_.step();

    for (int e = 0; e < kEngines; e++) {
      Engine& g = engines_[e];
      if (g.job_left > 0 && --g.job_left == 0) g.version++;
      if (g.phase == Engine::kSaving && (out_ready >> e & 1)) {
        if (++g.beat == record_beats + window_of(g.held, g.version) && record_beats > 0) g.phase = Engine::kQuiet;
      }
      if (g.phase == Engine::kRestoring && (in_valid >> e & 1)) {
        if (g.beat == 0) {
          g.restore_stream = int(in_data >> 40 & 255);
          g.restore_version = int(in_data >> 16 & 0xFFFF);
          g.beats = record_beats + int(in_data & 0xFFFF);
          CHECK((in_data >> 48) == 0xC0DE, "engine %d restored a record without its mark", e);
        } else {
          CHECK(in_data == beat_of(g.restore_stream, g.restore_version, g.beat),
                "engine %d restore beat %d of stream %d differs", e, g.beat, g.restore_stream);
        }
        if (++g.beat == g.beats) {
          g.phase = Engine::kRebuild;
          g.rebuild_left = 5 + int(random_() % 40);
          g.held = g.restore_stream;
          g.version = g.restore_version;
        }
      }
      if (g.phase == Engine::kRebuild && --g.rebuild_left == 0) g.phase = Engine::kQuiet;
      if (save >> e & 1) {
        CHECK(g.phase == Engine::kQuiet && g.job_left == 0 && g.held >= 0, "save of engine %d while busy or empty", e);
        events.push_back({'S', g.held, e});
        g.phase = Engine::kSaving;
        g.beat = 0;
      }
      if (restore >> e & 1) {
        CHECK(g.phase == Engine::kQuiet && g.job_left == 0, "restore into engine %d while busy", e);
        events.push_back({'R', -1, e});
        g.phase = Engine::kRestoring;
        g.beat = 0;
      }
      if (poison >> e & 1) {
        events.push_back({'P', g.held, e});
        g.phase = Engine::kQuiet;
        g.held = -1;
        g.failed = true;
      }
    }
  }

  void run(int cycles) {
    for (int i = 0; i < cycles; i++) tick();
  }

  bool run_until(const std::function<bool()>& done, int limit = 200000) {
    for (int i = 0; i < limit; i++) {
      if (done()) return true;
      tick();
    }
    return done();
  }

  // REQUESTS OF THE DISPATCHER
  int bind(int stream, int engine, bool start, int evict_stream = -1, bool evict_failed = false) {
    Vcontext_mgr& d = *dut_;
    d.bind_valid = 1;
    d.bind_stream = stream;
    d.bind_engine = engine;
    d.bind_start = start;
    d.bind_evict = evict_stream >= 0;
    d.bind_evict_stream = evict_stream < 0 ? 0 : evict_stream;
    d.bind_evict_failed = evict_failed;
    int answer = -1;
    run_until([&] {
      if (d.bind_ready) answer = d.bind_answer;
      return answer >= 0;
    }, 5000);
    d.bind_valid = 0;
    tick();
    CHECK(answer >= 0, "no answer to the binding of stream %d", stream);
    return answer;
  }

  void release(int stream) {
    Vcontext_mgr& d = *dut_;
    d.release_valid = 1;
    d.release_stream = stream;
    bool done = run_until([&] { return bool(d.release_ready); }, 5000);
    d.release_valid = 0;
    tick();
    CHECK(done, "no answer to the release of stream %d", stream);
  }

  uint32_t read(uint16_t address, bool write = false, uint32_t data = 0) {
    Vcontext_mgr& d = *dut_;
    d.reg_req = 1;
    d.reg_write = write;
    d.reg_addr = address;
    d.reg_wdata = data;
    uint32_t value = 0;
    bool done = run_until([&] {
      if (d.reg_ack) value = d.reg_rdata;
      return bool(d.reg_ack);
    }, 300);
    d.reg_req = 0;
    tick();
    CHECK(done, "register %04x not answered within 300 cycles", address);
    return value;
  }

  int stream_state(int stream) {
    read(0x0510, true, uint32_t(stream));
    uint32_t entry = read(0x0514);
    return int(entry & 7);
  }

  uint32_t swap_busy() { return dut_->swap_busy; }
  bool quiet() {
    for (auto& g : engines_)
      if (g.phase != Engine::kQuiet) return false;
    return swap_busy() == 0;
  }

  struct Event {
    char kind;
    int stream, engine;
  };
  std::vector<Event> events;
  Engine engines_[kEngines];
  Sdram sdram_;
  std::mt19937_64 random_;
  bool plant_;

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vcontext_mgr> dut_;
  bool lost_next_ = false;
};

// THE DISPATCHER'S SIDE
// The bench keeps the binding of each engine and its own copy of the stream
// table, follows the binding rule and checks every answer against it.
struct Dispatcher {
  Bench& b;
  int bound[kEngines] = {-1, -1, -1};
  int expected[kStreams] = {};       // the table as the rules give it, when quiet
  int saved_version[kStreams] = {};  // the data of each stream's last save
  bool prefer_free = false;          // take a free engine before evicting a stream
  bool breaks = true;                // the dispatcher fails a held stream now and then
  explicit Dispatcher(Bench& bench) : b(bench) {}

  bool engine_free(int e) { return b.engines_[e].phase == Engine::kQuiet && b.engines_[e].job_left == 0 && !(b.swap_busy() >> e & 1); }

  // A stream's next job: bound streams run on their engine, others are bound first.
  void job(int stream, bool start, int forced = -1) {
    for (int e = 0; e < kEngines; e++)
      if (bound[e] == stream) {
        if (!b.run_until([&] { return engine_free(e); })) CHECK(false, "engine %d never free for stream %d", e, stream);
        if (start) b.engines_[e].version = 0, b.engines_[e].failed = false;
        b.engines_[e].job_left = 10 + int(b.random_() % 60);
        return;
      }
    int engine = -1;
    if (forced >= 0) {
      b.run_until([&] { return engine_free(forced); });
      engine = forced;
    }
    for (int tries = 0; engine < 0 && tries < 1000; tries++) {
      for (int e = 0; e < kEngines && engine < 0; e++)
        if (engine_free(e) && bound[e] < 0) engine = e;
      for (int e = 0; e < kEngines && engine >= 0 && !prefer_free; e++)
        if (engine_free(e) && bound[e] >= 0 && b.random_() % 2) engine = e;
      for (int e = 0; e < kEngines && engine < 0; e++)
        if (engine_free(e) && bound[e] != -2) engine = e;
      if (engine < 0) b.run(50);
    }
    if (engine < 0) {
      CHECK(false, "no engine for stream %d", stream);
      return;
    }
    int state = expected[stream];
    int want = state == kSaving ? kWait : (!start && (state == kIdle || state == kFailed)) ? kDrain : kTaken;
    // A held stream is dropped when its engine has failed it or, now and
    // then, when the dispatcher has (a link cut).
    int evicted = bound[engine];
    bool broken = evicted >= 0 && breaks && b.random_() % 20 == 0;
    bool evict_failed = evicted >= 0 && (b.engines_[engine].failed || broken);
    int answer = b.bind(stream, engine, start, evicted, broken);
    CHECK(answer == want, "binding of stream %d (%s, start %d) answered %d, expected %d", stream,
          kStateName[state], start, answer, want);
    if (answer != kTaken) return;
    bool restore = state == kSuspended && !start;
    if (evicted >= 0) {
      expected[evicted] = evict_failed ? kFailed : kSaving;
      if (!evict_failed) saved_version[evicted] = b.engines_[engine].version;
    }
    expected[stream] = restore ? kRestoring : kActive;
    bound[engine] = stream;
    // the engine takes the job once its swap is done
    if (!b.run_until([&] { return engine_free(engine); })) CHECK(false, "engine %d never left its swap", engine);
    if (evicted >= 0 && !evict_failed) expected[evicted] = kSuspended;
    if (restore) {
      CHECK(b.engines_[engine].held == stream && b.engines_[engine].version == saved_version[stream],
            "engine %d restored stream %d version %d, expected stream %d version %d", engine,
            b.engines_[engine].held, b.engines_[engine].version, stream, saved_version[stream]);
    } else {
      b.engines_[engine].held = stream;
      b.engines_[engine].version = 0;
      b.engines_[engine].failed = false;
    }
    expected[stream] = kActive;
    b.engines_[engine].job_left = 10 + int(b.random_() % 60);
  }

  void end_stream(int e) {
    if (bound[e] < 0) return;
    b.run_until([&] { return engine_free(e); });
    b.release(bound[e]);
    expected[bound[e]] = kIdle;
    bound[e] = -1;
    b.engines_[e].held = -1;
  }

  void compare_table(const char* when) {
    b.run_until([&] { return b.quiet(); });
    for (int s = 0; s < kStreams; s++) {
      int state = b.stream_state(s);
      CHECK(state == expected[s], "%s: stream %d is %s in the table, expected %s", when, s,
            state >= 0 && state < 6 ? kStateName[state] : "?", kStateName[expected[s]]);
    }
  }
};

// SCENARIOS
void queue_order(Bench& b) {
  Dispatcher d(b);
  // S on E0, T takes E0 from S, then S takes E0 back: save T, then restore S, in that order
  d.job(0, true);
  d.bound[1] = d.bound[2] = -2;  // E1 and E2 kept out of the choice below
  b.run_until([&] { return d.engine_free(0); });
  size_t first = b.events.size();
  int answer = b.bind(1, 0, true, 0, false);
  CHECK(answer == kTaken, "T not bound to E0");
  d.expected[0] = kSaving;
  d.saved_version[0] = b.engines_[0].version;
  b.run_until([&] { return d.engine_free(0); });
  d.expected[0] = kSuspended;
  b.engines_[0].held = 1;
  b.engines_[0].version = 0;
  b.engines_[0].job_left = 30;
  b.run_until([&] { return d.engine_free(0); });
  answer = b.bind(0, 0, false, 1, false);
  CHECK(answer == kTaken, "S not bound back to E0");
  b.run_until([&] { return d.engine_free(0) && b.quiet(); });
  std::string order;
  for (size_t i = first; i < b.events.size(); i++) order += b.events[i].kind;
  CHECK(order == "SSR", "engine requests in the order %s, expected save S, save T, restore S", order.c_str());
  CHECK(b.engines_[0].held == 0 && b.engines_[0].version == d.saved_version[0], "E0 does not hold S's saved data");
  CHECK(b.stream_state(0) == kActive && b.stream_state(1) == kSuspended, "table after the swaps");
  CHECK(b.read(0x0500) == 2 && b.read(0x0504) == 1, "CTX_SAVES %u and CTX_RESTORES %u", b.read(0x0500), b.read(0x0504));
}

void answers(Bench& b) {
  Dispatcher d(b);
  // a job without start on an idle stream is drained, a saving stream waits
  CHECK(b.bind(5, 1, false) == kDrain, "job without start on an idle stream not drained");
  d.job(2, true);
  d.job(3, true);
  d.job(4, true);
  d.bound[0] = 2, d.bound[1] = 3, d.bound[2] = 4;
  b.run_until([&] { return b.quiet() && d.engine_free(0); });
  // evicting a long save, then asking for the saving stream from another engine
  b.engines_[0].version = 44;  // a large window
  CHECK(b.bind(6, 0, true, 2, false) == kTaken, "stream 6 not bound to E0");
  b.run(3);
  CHECK(b.bind(2, 1, false, 3, false) == kWait, "a saving stream was bound");
  b.run_until([&] { return b.quiet(); });
  CHECK(b.stream_state(2) == kSuspended, "stream 2 not suspended after its save");
  // a failed held stream is dropped without a save
  b.engines_[1].failed = true;
  size_t saves = b.events.size();
  CHECK(b.bind(7, 1, true, 3, false) == kTaken, "stream 7 not bound to E1");
  b.run_until([&] { return b.quiet(); });
  CHECK(b.events.size() == saves, "a failed stream was saved");
  CHECK(b.stream_state(3) == kFailed, "stream 3 not failed");
  // a start on a failed stream clears it, without start it drains
  CHECK(b.bind(3, 2, false, 4, false) == kDrain, "job without start on a failed stream not drained");
  CHECK(b.bind(3, 2, true, 4, false) == kTaken, "start on a failed stream not taken");
  b.run_until([&] { return b.quiet(); });
  CHECK(b.stream_state(3) == kActive && b.stream_state(4) == kSuspended, "table after the restart");
}

void losses(Bench& b, bool reset) {
  Dispatcher d(b);
  d.prefer_free = true;
  d.breaks = false;
  for (int s = 0; s < 3; s++) d.job(s, true, s);
  for (int s = 3; s < 6; s++) d.job(s, true, s - 3);   // streams 0 to 2 suspended
  b.run_until([&] { return b.quiet(); });
  for (int s = 0; s < 3; s++) CHECK(b.stream_state(s) == kSuspended, "stream %d not suspended", s);
  // a restore in flight and a save queued behind it when the contents are lost
  int e = 0;
  b.run_until([&] { return d.engine_free(e); });
  b.engines_[e].version = 40;
  int answer = b.bind(0, e, false, 3, false);
  CHECK(answer == kTaken, "stream 0 not bound");
  b.run_until([&] { return !b.events.empty() && b.events.back().kind == 'S'; });
  b.run(int(b.random_() % 30));
  if (reset) b.sdram_.reset(40);
  else b.sdram_.lost_pulse = true;
  b.run_until([&] { return b.quiet(); });
  CHECK(b.engines_[e].failed, "the engine that waited for a restore was not failed");
  for (int s : {0, 1, 2, 3}) CHECK(b.stream_state(s) == kFailed, "stream %d not failed after the loss", s);
  CHECK(b.read(0x0508) == 1, "CTX_LOSSES %u", b.read(0x0508));
  // the path works again: a save and a restore after the loss
  b.run(60);
  Dispatcher after(b);
  for (int k = 0; k < kEngines; k++) after.bound[k] = d.bound[k] == 0 ? 0 : d.bound[k];
  for (int s = 0; s < kStreams; s++) after.expected[s] = b.stream_state(s);
  after.breaks = false;
  after.job(7, true, 0);
  after.job(6, true, 1);
  after.job(5, true, 2);
  after.job(4, true, 0);   // stream 7 is saved
  after.job(7, false, 1);  // and restored on E1
  b.run_until([&] { return b.quiet(); });
  CHECK(b.read(0x0504) >= 1, "no restore after the loss");
}

void random_run(Bench& b, int steps) {
  Dispatcher d(b);
  for (int i = 0; i < steps; i++) {
    int stream = int(b.random_() % kStreams);
    int state = d.expected[stream];
    bool start = state == kIdle || state == kFailed || b.random_() % 10 == 0;
    d.job(stream, start);
    if (b.random_() % 12 == 0) d.end_stream(int(b.random_() % kEngines));
    if (b.random_() % 15 == 0) {
      int e = int(b.random_() % kEngines);
      if (d.bound[e] >= 0) b.engines_[e].failed = true;
    }
    if (i % 50 == 49) d.compare_table("random run");
  }
  d.compare_table("end of the random run");
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  bool plant = false;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--seed" && i + 1 < argc) seed = std::strtoull(argv[++i], nullptr, 10);
    if (arg == "--plant") plant = true;
  }
  struct Test {
    const char* name;
    std::function<void(Bench&)> run;
  };
  std::vector<Test> tests = {
      {"saves and restores leave the queue in arrival order", queue_order},
      {"answers: drain, wait, failed streams dropped, restart", answers},
      {"sdram reset with a restore running and streams suspended", [](Bench& b) { losses(b, true); }},
      {"missed refresh with a restore running and streams suspended", [](Bench& b) { losses(b, false); }},
      {"random bindings, releases and failures against the rules", [](Bench& b) { random_run(b, 400); }},
  };
  int passed = 0, failed = 0;
  if (plant) std::printf("planted fault: the SDRAM side returns one window bit flipped\n");
  for (size_t t = 0; t < tests.size(); t++) {
    int before = failures;
    Bench bench(seed + t, plant);
    tests[t].run(bench);
    bool ok = failures == before;
    std::printf("%s %s\n", ok ? "PASS" : "FAIL", tests[t].name);
    ok ? passed++ : failed++;
  }
  std::printf("%d checks\n", checks);
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
