// STEADY STATE OF VARIANT A
constexpr size_t kSteadyJobBytes = 65536;        // input of every job but a stream's last
constexpr uint64_t kSteadySettle = 500 * kUs;     // after every engine has given output
constexpr uint64_t kSteadyShortest = 3 * kMs;
constexpr uint64_t kSteadySlice = 5 * kMs;
constexpr double kSteadyBar = 720.0;              // MB/s of output
constexpr double kCoreMHz = 90.0;
constexpr double kInboundRaw = 450.0, kOutboundRaw = 900.0;  // MB/s

// One stream more than there are engines is open, so a stream always waits
// in the dispatcher for the next free engine, and every open stream keeps
// two jobs queued. The ASIC's limit of 16 open jobs is then never reached.
constexpr size_t kSteadyOpenStreams = kEngines + 1;
constexpr size_t kSteadyJobsAhead = 2;

struct SteadySettings {
  int credit_window = 16;     // outbound DATA frames the ASIC grants ahead
  uint64_t window_limit = 0;  // end the run once the window is this long, 0 for never
};

struct SteadyStream {
  const hi::CorpusStream* source = nullptr;
  std::vector<TestJob*> jobs;
  size_t submitted = 0;
};

struct SteadySnapshot {
  uint64_t time = 0;
  std::vector<size_t> output, sent;  // per job
  uint64_t wire_sent = 0, wire_received = 0;
  uint32_t held[kEngines] = {};
};

SteadySnapshot steady_snapshot(Bench& bench) {
  SteadySnapshot snapshot;
  snapshot.time = bench.now();
  for (auto& job : bench.jobs) {
    snapshot.output.push_back(job->asic.output.size());
    snapshot.sent.push_back(job->asic.sent);
  }
  snapshot.wire_sent = bench.link().stats.wire_bytes_sent;
  snapshot.wire_received = bench.link().stats.wire_bytes_received;
  for (int e = 0; e < kEngines; e++) snapshot.held[e] = bench.link().copier_held(e);
  return snapshot;
}

uint64_t steady_output(Bench& bench) {
  uint64_t bytes = 0;
  for (auto& job : bench.jobs) bytes += job->asic.output.size();
  return bytes;
}

// Every stream of the manifest that ends OK, in a seeded order
void run_steady(Bench& bench, const SteadySettings& settings) {
  bench.enforce_cycles = false;
  tb::AsicLink& link = bench.link();
  link.credit_window = settings.credit_window;

  // STREAMS AND EXPECTED RESULTS
  std::vector<const hi::CorpusStream*> order;
  for (auto& stream : corpus)
    if (stream.verdict == hi::kOk) order.push_back(&stream);
  std::shuffle(order.begin(), order.end(), bench.random());
  std::vector<SteadyStream> streams;
  for (const hi::CorpusStream* source : order) {
    SteadyStream stream;
    stream.source = source;
    hi::InflateModel model;
    size_t size = source->data.size();
    for (size_t from = 0; from < size; from += kSteadyJobBytes) {
      size_t to = std::min(size, from + kSteadyJobBytes);
      auto job = std::make_unique<TestJob>();
      job->name = source->name;
      job->part = int(from / kSteadyJobBytes);
      job->from = from;
      job->asic.start = from == 0;
      job->asic.end = to == size;
      job->asic.wrapper = source->wrapper;
      job->asic.input.assign(source->data.begin() + from, source->data.begin() + to);
      hi::Job input;
      input.data = job->asic.input.data();
      input.size = job->asic.input.size();
      input.start = job->asic.start;
      input.end = job->asic.end;
      input.wrapper = job->asic.wrapper;
      job->expect = model.run(input);
      stream.jobs.push_back(job.get());
      bench.jobs.push_back(std::move(job));
    }
    streams.push_back(stream);
  }
  std::printf("steady: %zu streams, %zu jobs of up to %zu bytes, %zu streams open at a time\n", streams.size(),
              bench.jobs.size(), kSteadyJobBytes, kSteadyOpenStreams);

  // FEED
  size_t next = 0;
  std::vector<size_t> open;
  std::vector<bool> number_used(256, false);
  std::vector<int> number(streams.size(), -1);
  int next_number = 0;
  uint64_t open_at = 0;
  SteadySnapshot first, last;
  bool opened = false, closed = false;

  auto finished = [&](size_t s) {
    for (TestJob* job : streams[s].jobs)
      if (!job->asic.ended) return false;
    return true;
  };
  auto has_output = [&](size_t s) {
    for (TestJob* job : streams[s].jobs)
      if (!job->asic.output.empty()) return true;
    return false;
  };
  auto feed = [&]() {
    for (size_t i = 0; i < open.size();) {
      if (finished(open[i])) {
        number_used[number[open[i]]] = false;
        open.erase(open.begin() + i);
      } else {
        i++;
      }
    }

    // The window closes once the list is used up and an engine has no stream left to take.
    bool used_up = next == streams.size() && open.size() < size_t(kEngines);
    bool long_enough = settings.window_limit && bench.now() >= first.time + settings.window_limit;
    if (opened && !closed && (used_up || long_enough)) {
      last = steady_snapshot(bench);
      closed = true;
    }

    while (open.size() < kSteadyOpenStreams && next < streams.size()) {
      // stream numbers rotate, so a number is never taken again at once
      while (number_used[next_number]) next_number = (next_number + 1) % 256;
      number[next] = next_number;
      number_used[next_number] = true;
      next_number = (next_number + 1) % 256;
      open.push_back(next++);
    }
    for (size_t s : open) {
      SteadyStream& stream = streams[s];
      size_t waiting = 0;
      for (size_t j = 0; j < stream.submitted; j++) waiting += !stream.jobs[j]->asic.ended;
      while (waiting < kSteadyJobsAhead && stream.submitted < stream.jobs.size()) {
        TestJob* job = stream.jobs[stream.submitted++];
        job->asic.stream = uint8_t(number[s]);
        job->asic.tag = bench.next_tag();
        link.submit(&job->asic);
        waiting++;
      }
    }

    if (!open_at) {
      size_t producing = 0;
      for (size_t s : open) producing += has_output(s);
      if (producing >= size_t(kEngines)) open_at = bench.now() + kSteadySettle;
    }
  };

  // RUN
  uint64_t frames_seen = UINT64_MAX;
  bool done = false;
  uint64_t next_progress = bench.now() + kMs;
  uint64_t next_slice = 0;
  std::vector<uint64_t> slices;  // output at the start of every slice of the window
  auto progress = [&]() {
    if (open_at && !opened && bench.now() >= open_at) {
      first = steady_snapshot(bench);
      opened = true;
      next_slice = bench.now();
    }
    if (opened && !closed && bench.now() >= next_slice) {
      slices.push_back(steady_output(bench));
      next_slice += kSteadySlice;
    }
    if (bench.now() >= next_progress) {
      next_progress += kMs;
      size_t ended = 0;
      for (auto& job : bench.jobs) ended += job->asic.ended;
      std::printf("%.1f ms: %zu of %zu jobs ended, %zu of %zu streams started\n", bench.now() / 1e9, ended,
                  bench.jobs.size(), next, streams.size());
    }
    uint64_t frames = link.stats.frames_in + link.stats.link_resets;
    if (frames == frames_seen) return done;
    frames_seen = frames;
    feed();
    done = (next == streams.size() && open.empty()) || (closed && settings.window_limit);
    return done;
  };
  uint64_t start = bench.now();
  bench.run_until(progress, 2000 * kMs, "every job's status");
  bench.run_for(10 * kUs);

  if (!opened || !closed) {
    bench.fail("no steady-state window: every engine busy " + std::string(opened ? "seen" : "never seen") +
               ", list used up " + (closed ? "seen" : "never seen"));
    return;
  }

  // WINDOW FIGURES
  double window_us = (last.time - first.time) / 1e6;
  double window_cycles = window_us * kCoreMHz;
  uint64_t output = 0, input = 0;
  uint64_t engine_output[kEngines] = {};
  for (size_t j = 0; j < bench.jobs.size(); j++) {
    const tb::AsicJob& asic = bench.jobs[j]->asic;
    uint64_t bytes = last.output[j] - first.output[j];
    output += bytes;
    input += last.sent[j] - first.sent[j];
    int engine = asic.statuses ? asic.status[3] : 255;
    if (engine < kEngines) engine_output[engine] += bytes;
    else if (bytes) bench.fail(bench.jobs[j]->name + " part " + std::to_string(bench.jobs[j]->part) +
                               ": output in the window from a job without an engine");
  }
  double rate = output / window_us;
  std::printf("steady-state window: %.3f ms to %.3f ms, %.3f ms, %.0f core cycles at %.0f MHz\n",
              (first.time - start) / 1e9, (last.time - start) / 1e9, window_us / 1e3, window_cycles, kCoreMHz);

  // Gaps seen by the ASIC between a job's status and the next job's first DATA frame on the same engine
  for (int e = 0; e < kEngines; e++) {
    std::vector<const tb::AsicJob*> ran;
    for (auto& job : bench.jobs)
      if (job->asic.statuses && job->asic.status[3] == e && job->asic.first_data_time) ran.push_back(&job->asic);
    std::sort(ran.begin(), ran.end(), [](auto* a, auto* b) { return a->first_data_time < b->first_data_time; });
    uint64_t gaps = 0;
    for (size_t k = 1; k < ran.size(); k++) {
      uint64_t from = std::max(ran[k - 1]->ended_time, first.time);
      uint64_t to = std::min(ran[k]->first_data_time, last.time);
      if (to > from) gaps += to - from;
    }
    uint32_t held = last.held[e] - first.held[e];
    std::printf("engine %d: %" PRIu64 " output bytes, %.3f bytes a core cycle, copier held by framing %.1f%% of "
                "cycles, %.1f us between jobs\n",
                e, engine_output[e], engine_output[e] / window_cycles, 100.0 * held / window_cycles, gaps / 1e6);
  }
  std::printf("output by %.0f ms slice, MB/s:", kSteadySlice / 1e9);
  for (size_t k = 1; k < slices.size(); k++) std::printf(" %.1f", (slices[k] - slices[k - 1]) / (kSteadySlice / 1e6));
  std::printf("\n");
  double wire_in = (last.wire_sent - first.wire_sent) / window_us;
  double wire_out = (last.wire_received - first.wire_received) / window_us;
  std::printf("inbound link: %.1f MB/s of frames, %.1f%% of %.0f MB/s raw, %.1f MB/s of job data\n", wire_in,
              100.0 * wire_in / kInboundRaw, kInboundRaw, input / window_us);
  std::printf("outbound link: %.1f MB/s of frames, %.1f%% of %.0f MB/s raw, %.1f MB/s of output\n", wire_out,
              100.0 * wire_out / kOutboundRaw, kOutboundRaw, rate);
  std::printf("steady-state output: %" PRIu64 " bytes in %.3f ms, %.1f MB/s at %.0f MHz, bar %.0f MB/s: %s\n",
              output, window_us / 1e3, rate, kCoreMHz, kSteadyBar, rate >= kSteadyBar ? "met" : "MISSED");
  if (last.time - first.time < kSteadyShortest) bench.fail("steady-state window shorter than 3 ms");
  if (rate < kSteadyBar) bench.fail("steady-state output below the bar");
}

void add_more_scenarios(std::vector<Scenario>& all) {
  all.push_back({"steady", "four engines busy over every OK stream of the manifest in 64 KB jobs, steady-state rate",
                 [](Bench& bench) { run_steady(bench, SteadySettings()); }});
  // The ASIC grants two outbound frames ahead, so the run must miss the bar. With one it
  // would send nothing but CREDIT frames, because it grants whenever half its window is unsent.
  all.push_back({"steady_planted", "as steady for 3 ms of window, two outbound frames of credit, must miss the bar",
                 [](Bench& bench) {
                   SteadySettings settings;
                   settings.credit_window = 2;
                   settings.window_limit = kSteadyShortest;
                   run_steady(bench, settings);
                 }});
}
