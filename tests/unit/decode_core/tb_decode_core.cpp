#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vdecode_core.h"
#include "deflate_ref.h"
#include "verilated.h"

using namespace unit;

namespace {

constexpr int kTableReadyLimit = 1500;

int passed = 0;
int failed = 0;

void result(bool ok, const std::string& name, const std::string& detail) {
  std::printf("%s %s%s%s\n", ok ? "PASS" : "FAIL", name.c_str(), detail.empty() ? "" : ": ",
              detail.c_str());
  (ok ? passed : failed)++;
}

std::string format(const char* fmt, ...) {
  char text[512];
  va_list args;
  va_start(args, fmt);
  std::vsnprintf(text, sizeof text, fmt, args);
  va_end(args);
  return text;
}

// RUN SETTINGS
struct Feed {
  int wrapper = 0;
  double in_stall = 0.0;              // chance that a beat is held back a cycle
  double tok_stall = 0.0;             // chance that tok_ready is low
  int max_beat = 8;                   // beat sizes drawn from 1 to max_beat
  std::map<size_t, int> gaps;         // idle cycles before the byte at that offset
  std::set<size_t> single_bytes;      // offsets sent in beats of one byte
  uint32_t seed = 1;
  bool reset = true;                  // without it the stream follows the previous one
  uint64_t flush_at = 0;              // flush in this cycle and stop, 0 for never
};

struct Token {
  int kind;
  int count;
  std::vector<uint8_t> literals;
  int length, distance;
  uint64_t cycle;
};

struct Latency {
  uint64_t block_start;
  uint64_t table_ready;
};

struct Outcome {
  std::vector<uint8_t> output;
  std::vector<Token> tokens;
  std::vector<Latency> latencies;
  std::string problem;       // token format or protocol fault seen by the harness
  bool done = false;
  bool end_token = false;
  bool starved = false;
  bool timeout = false;
  bool flushed = false;
  int error = 0;             // error_code of the decoder
  int copier_error = 0;      // DIST_TOO_FAR found by the copier model
  size_t taken = 0;
  int leftover = 0;
  int trailer_pulses = 0;
  uint64_t trailer = 0;
  uint64_t cycles = 0;
};

// DECODE CORE DRIVER
class Bench {
 public:
  Bench() : context_(new VerilatedContext), dut_(new Vdecode_core(context_.get())) {}

  Outcome run(const std::vector<uint8_t>& data, const Feed& feed) {
    std::mt19937 rng(feed.seed);
    std::uniform_real_distribution<double> chance(0.0, 1.0);
    Outcome out;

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

    size_t position = 0;
    int hold = 0;
    bool offering = false;
    int beat = 0;
    auto next_gap = feed.gaps.begin();
    uint64_t limit = 400000 + 64 * data.size();
    uint64_t quiet = 0;
    uint64_t done_cycles = 0;
    std::vector<int64_t> open_starts;

    for (uint64_t cycle = 0;; cycle++) {
      // input beat
      if (!offering && hold == 0 && position < data.size()) {
        while (next_gap != feed.gaps.end() && next_gap->first < position) next_gap++;
        if (next_gap != feed.gaps.end() && next_gap->first == position && next_gap->second > 0) {
          hold = next_gap->second;
          next_gap++;
        } else if (chance(rng) >= feed.in_stall) {
          size_t room = data.size() - position;
          beat = feed.max_beat == 8 ? 8 : 1 + int(rng() % feed.max_beat);
          if (feed.single_bytes.count(position)) beat = 1;
          if (size_t(beat) > room) beat = int(room);
          for (int i = 1; i < beat; i++)
            if (feed.single_bytes.count(position + i) ||
                (next_gap != feed.gaps.end() && next_gap->first == position + i)) {
              beat = i;
              break;
            }
          offering = true;
        }
      } else if (hold > 0) {
        hold--;
      }
      uint64_t word = 0;
      if (offering)
        for (int i = 0; i < beat; i++) word |= uint64_t(data[position + i]) << (8 * i);
      // every run is the stream's last job, ended by its last beat taken
      dut_->input_final = position >= data.size();
      dut_->in_valid = offering;
      dut_->in_data = offering ? word : 0;
      dut_->in_bytes = offering ? beat : 0;
      // the copier model stops at a distance beyond the output, as the copier does
      dut_->tok_ready = !out.copier_error && chance(rng) >= feed.tok_stall;
      dut_->eval();

      bool take = dut_->in_valid && dut_->in_ready;
      bool pop = dut_->tok_valid && dut_->tok_ready;
      if (pop) accept_token(out, cycle);
      if (dut_->block_start) open_starts.push_back(cycle);
      if (dut_->table_ready) {
        if (open_starts.empty()) out.problem = "table_ready without block_start";
        else out.latencies.push_back({uint64_t(open_starts.front()), cycle});
        if (!open_starts.empty()) open_starts.erase(open_starts.begin());
      }
      if (dut_->trailer_valid) {
        out.trailer_pulses++;
        out.trailer = dut_->trailer;
      }
      if (take) {
        out.taken += beat;
        position += beat;
        offering = false;
      }

      // end of run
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
      if (dut_->error_valid) {
        out.error = dut_->error_code;
        out.leftover = dut_->leftover_bytes;
        break;
      }
      // END may still be on its way into the FIFO when done rises
      done_cycles = dut_->done ? done_cycles + 1 : 0;
      if (dut_->done && ((out.end_token && !dut_->tok_valid) || done_cycles > 64)) {
        out.done = true;
        out.leftover = dut_->leftover_bytes;
        break;
      }
      bool drained = position >= data.size() && !offering && hold == 0;
      quiet = (drained && dut_->starved && !dut_->tok_valid) ? quiet + 1 : 0;
      if (quiet >= 64) {
        out.starved = true;
        break;
      }
      if (cycle > limit) {
        out.timeout = true;
        break;
      }
      tick();
    }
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
  }

  uint64_t token_bits(int low, int width) const {
    uint64_t value = 0;
    for (int i = 0; i < width; i++) {
      int bit = low + i;
      value |= uint64_t((dut_->tok[bit / 32] >> (bit % 32)) & 1) << i;
    }
    return value;
  }

  // Copier model: literals append, matches copy from the output so far.
  void accept_token(Outcome& out, uint64_t cycle) {
    Token t{};
    t.kind = int(token_bits(0, 2));
    t.cycle = cycle;
    if (out.end_token) {
      out.problem = "token after END";
    } else if (t.kind == 0) {
      t.count = int(token_bits(2, 4));
      if (t.count < 1 || t.count > 8) out.problem = format("LITS count %d", t.count);
      for (int i = 0; i < t.count && i < 8; i++) {
        t.literals.push_back(uint8_t(token_bits(6 + 8 * i, 8)));
        out.output.push_back(t.literals.back());
      }
    } else if (t.kind == 1) {
      t.length = int(token_bits(6, 9));
      t.distance = int(token_bits(22, 16));
      if (t.length < 3 || t.length > 258) out.problem = format("MATCH length %d", t.length);
      else if (t.distance < 1 || t.distance > 32768) out.problem = format("MATCH distance %d", t.distance);
      else if (size_t(t.distance) > out.output.size()) out.copier_error = kDistTooFar;
      else
        for (int i = 0; i < t.length; i++) out.output.push_back(out.output[out.output.size() - t.distance]);
    } else if (t.kind == 2) {
      out.end_token = true;
    } else {
      out.problem = format("token kind %d", t.kind);
    }
    out.tokens.push_back(t);
  }
};

// Build cycles of the specification's Engine timing, from the header's last bit
int build_formula(int litlen_codes, int dist_codes) {
  return 24 + std::max(litlen_codes, dist_codes) + 512;
}

struct Prepared {
  const CorpusStream* stream;
  std::vector<uint8_t> deflate;
  ZlibResult zlib;
  RefResult ref;
};

std::string first_difference(const std::vector<uint8_t>& got, const std::vector<uint8_t>& want) {
  size_t n = std::min(got.size(), want.size());
  for (size_t i = 0; i < n; i++)
    if (got[i] != want[i]) return format("byte %zu is %02x, expected %02x", i, got[i], want[i]);
  if (got.size() != want.size()) return format("%zu bytes, expected %zu", got.size(), want.size());
  return "";
}

std::string describe(const Outcome& o) {
  if (o.timeout) return format("no end after %llu cycles", (unsigned long long)o.cycles);
  if (!o.problem.empty()) return o.problem;
  if (o.error) return format("error %d", o.error);
  if (o.copier_error) return "copier model saw a distance beyond the data";
  if (o.starved) return "starved";
  return "done";
}

// A finished stream must match zlib's output, end with END and consume
// exactly the Deflate bytes.
std::string check_complete(const Outcome& o, const Prepared& p) {
  if (!o.done || !o.end_token || o.error || o.copier_error || !o.problem.empty() || o.timeout)
    return describe(o) + (o.end_token ? "" : ", no END token");
  std::string diff = first_difference(o.output, p.zlib.output);
  if (!diff.empty()) return diff;
  size_t consumed = o.taken - size_t(o.leftover);
  if (consumed != p.zlib.consumed)
    return format("consumed %zu bytes (taken %zu, leftover %d), expected %zu", consumed, o.taken,
                  o.leftover, p.zlib.consumed);
  return "";
}

// A directed stream at full input rate, which zlib must decode to `expected`
std::string run_directed(Bench& bench, const std::vector<uint8_t>& deflate, const std::vector<uint8_t>& expected,
                         Outcome& o) {
  Prepared p;
  p.deflate = deflate;
  p.zlib = zlib_raw(p.deflate.data(), p.deflate.size());
  o = bench.run(p.deflate, Feed());
  return p.zlib.output == expected ? check_complete(o, p) : "directed stream rejected by zlib";
}

bool is_prefix(const std::vector<uint8_t>& got, const std::vector<uint8_t>& want) {
  return got.size() <= want.size() && std::equal(got.begin(), got.end(), want.begin());
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string manifest;
  bool plant = false;
  uint32_t seed = 1;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--manifest" && i + 1 < argc) manifest = argv[++i];
    else if (arg == "--plant") plant = true;
    else if (arg == "--seed" && i + 1 < argc) seed = uint32_t(std::atoi(argv[++i]));
  }

  // CORPUS
  std::vector<CorpusStream> corpus;
  std::string problem;
  if (manifest.empty() || !read_manifest(manifest, corpus, problem)) {
    result(false, "corpus", manifest.empty() ? "no --manifest given" : problem);
    std::printf("%d passed, %d failed\n", passed, failed);
    return 1;
  }
  std::vector<Prepared> streams;
  for (auto& s : corpus) {
    Prepared p;
    p.stream = &s;
    size_t at = deflate_offset(s.data, s.wrapper);
    p.deflate.assign(s.data.begin() + at, s.data.end());
    p.zlib = zlib_raw(p.deflate.data(), p.deflate.size());
    p.ref = RefInflate().run(p.deflate.data(), p.deflate.size());
    streams.push_back(std::move(p));
  }
  Bench bench;
  std::vector<std::pair<std::string, Latency>> dynamic_latency;
  std::map<int, int> formula_offsets;
  int formula_blocks = 0;

  // REFERENCE AGREEMENT
  // The harness decoder must agree with zlib, and zlib with the manifest, or
  // no check below can be trusted.
  for (auto& p : streams) {
    const CorpusStream& s = *p.stream;
    std::string why;
    if (p.zlib.verdict == kOk && (!p.ref.complete || p.ref.output != p.zlib.output))
      why = "harness decoder disagrees with zlib";
    else if (s.verdict_code >= 1 && s.verdict_code <= 11 && p.zlib.verdict != s.verdict_code)
      why = format("zlib gives %d, manifest %s", p.zlib.verdict, s.verdict.c_str());
    else if (s.verdict_code == kOk && p.zlib.verdict != kOk)
      why = format("zlib gives %d on an OK stream", p.zlib.verdict);
    if (!why.empty()) result(false, "reference " + s.name, why);
  }

  if (plant) {
    for (auto& p : streams)
      if (p.zlib.verdict == kOk && p.zlib.output.size() > 100) {
        p.zlib.output[100] ^= 0x01;
        std::printf("planted: expected byte 100 of %s flipped\n", p.stream->name.c_str());
        break;
      }
  }


  // CORPUS TOKENS AND VERDICTS
  for (auto& p : streams) {
    const CorpusStream& s = *p.stream;
    Feed feed;
    feed.seed = seed;
    Outcome o = bench.run(p.deflate, feed);
    std::string name = (p.zlib.verdict == kOk ? "tokens " : "verdict ") + s.name;
    std::string why;
    if (p.zlib.verdict == kOk) {
      why = check_complete(o, p);
    } else if (p.zlib.verdict == kDistTooFar) {
      if (o.copier_error != kDistTooFar || o.error != kDistTooFar)
        why = describe(o) + ", expected DIST_TOO_FAR in the tokens and from the decoder";
      else if (!is_prefix(o.output, p.zlib.output)) why = "output before the error differs from zlib";
      else if (o.taken - size_t(o.leftover) != p.zlib.consumed)
        why = format("consumed %zu bytes (taken %zu, leftover %d), zlib %zu", o.taken - size_t(o.leftover), o.taken,
                     o.leftover, p.zlib.consumed);
    } else if (p.zlib.verdict == kTruncated) {
      if (!o.starved || o.done || o.error) why = describe(o) + ", expected starved";
      else if (!is_prefix(o.output, p.zlib.output)) why = "output differs from zlib's partial output";
      else if (o.output.size() + 2 < p.zlib.output.size())
        why = format("%zu bytes, zlib gives %zu", o.output.size(), p.zlib.output.size());
    } else {
      if (o.error != p.zlib.verdict) why = describe(o) + format(", expected error %d", p.zlib.verdict);
      else if (!is_prefix(o.output, p.zlib.output)) why = "output before the error differs from zlib";
    }
    result(why.empty(), name,
           why.empty() ? format("%zu bytes, %llu cycles, %s", o.output.size(),
                                (unsigned long long)o.cycles, describe(o).c_str())
                       : why);

    // table-ready latency of every block with a table
    std::vector<const RefBlock*> coded;
    for (auto& b : p.ref.blocks)
      if (b.type != 0) coded.push_back(&b);
    for (size_t k = 0; k < o.latencies.size() && k < coded.size(); k++) {
      if (coded[k]->type != 2) continue;
      dynamic_latency.push_back({s.name, o.latencies[k]});
      int measured = int(o.latencies[k].table_ready - o.latencies[k].block_start);
      formula_offsets[measured - build_formula(coded[k]->litlen_codes, coded[k]->dist_codes)]++;
      formula_blocks++;
    }
  }

  // RANDOM STALLS AND BACK-PRESSURE
  for (auto& p : streams) {
    if (p.zlib.verdict != kOk) continue;
    Feed feed;
    feed.in_stall = 0.3;
    feed.tok_stall = 0.4;
    feed.seed = seed + 11;
    Outcome o = bench.run(p.deflate, feed);
    std::string why = check_complete(o, p);
    result(why.empty(), "stalls " + p.stream->name,
           why.empty() ? format("%llu cycles", (unsigned long long)o.cycles) : why);
  }

  // INPUT GAPS AT RANDOM BYTES
  for (auto& p : streams) {
    if (p.zlib.verdict != kOk || p.deflate.size() < 2) continue;
    Feed feed;
    feed.max_beat = 7;
    feed.seed = seed + 23;
    std::mt19937 rng(seed + 29);
    for (int i = 0; i < 40; i++) feed.gaps[rng() % p.deflate.size()] = 1 + int(rng() % 60);
    Outcome o = bench.run(p.deflate, feed);
    std::string why = check_complete(o, p);
    result(why.empty(), "gaps " + p.stream->name,
           why.empty() ? format("%zu gaps, %llu cycles", feed.gaps.size(), (unsigned long long)o.cycles)
                       : why);
  }

  // INPUT GAPS THROUGH EVERY DYNAMIC HEADER
  // Every byte of each dynamic header arrives alone, followed by a gap, so the
  // header decode is stopped at every byte position.
  for (auto& p : streams) {
    if (p.zlib.verdict != kOk) continue;
    Feed feed;
    feed.seed = seed + 31;
    int headers = 0;
    for (auto& b : p.ref.blocks) {
      if (b.type != 2) continue;
      headers++;
      for (size_t byte = b.header_bit / 8; byte <= (b.data_bit + 7) / 8 && byte < p.deflate.size(); byte++) {
        feed.single_bytes.insert(byte);
        feed.gaps[byte] = 1 + int(byte % 5);
      }
    }
    if (!headers) continue;
    Outcome o = bench.run(p.deflate, feed);
    std::string why = check_complete(o, p);
    result(why.empty(), "header gaps " + p.stream->name,
           why.empty() ? format("%d headers, %zu gaps", headers, feed.gaps.size()) : why);
  }

  // STREAMS BACK TO BACK, AND A FLUSH
  // Streams follow each other with only a stream start between them, as in
  // an engine, and every fourth one is cut by a flush in mid-stream first.
  {
    int streams_run = 0, flushes = 0;
    std::string why;
    std::mt19937 rng(seed + 37);
    for (auto& p : streams) {
      if (p.zlib.verdict != kOk || !why.empty()) continue;
      Feed feed;
      feed.reset = false;
      if (streams_run % 4 == 1) {
        Feed cut = feed;
        cut.flush_at = 1 + rng() % 1200;
        Outcome o = bench.run(p.deflate, cut);
        if (o.flushed) flushes++;
        else if (!o.done) why = p.stream->name + ": cut run ended " + describe(o);
      }
      Outcome o = bench.run(p.deflate, feed);
      if (why.empty() && !(why = check_complete(o, p)).empty()) why = p.stream->name + ": " + why;
      streams_run++;
    }
    result(why.empty() && flushes > 0, "streams back to back without reset, with flushes",
           why.empty() ? format("%d streams, %d flushes", streams_run, flushes) : why);
  }

  // R2: 32 KB DISTANCES
  auto find = [&](const std::string& name) -> const Prepared* {
    for (auto& p : streams)
      if (p.stream->name == name) return &p;
    return nullptr;
  };
  struct FarCase {
    const char* stream;
    int type;
    int dcode_bits;
  };
  for (FarCase c : {FarCase{"fixed_far", 1, 5}, FarCase{"dynamic_far", 2, 15}}) {
    std::string name = format("R2 distance 32768 in a %s block (%s)", c.type == 1 ? "fixed" : "dynamic", c.stream);
    const Prepared* p = find(c.stream);
    if (!p) {
      result(false, name, "stream missing from the corpus");
      continue;
    }
    int far = 0, far13 = 0;
    for (auto& t : p->ref.tokens)
      if (t.kind == 1 && t.distance == 32768) {
        far++;
        if (t.dsym == 29 && t.dcode_bits == c.dcode_bits) far13++;
      }
    bool typed = std::any_of(p->ref.blocks.begin(), p->ref.blocks.end(), [&](auto& b) { return b.type == c.type; });
    Feed feed;
    feed.seed = seed;
    Outcome o = bench.run(p->deflate, feed);
    int seen = 0;
    for (auto& t : o.tokens) seen += t.kind == 1 && t.distance == 32768;
    std::string why = check_complete(o, *p);
    if (why.empty() && (!typed || far13 == 0))
      why = format("stream lacks a %d-bit distance code with 13 extra bits", c.dcode_bits);
    if (why.empty() && seen != far) why = format("%d MATCH tokens at 32768, expected %d", seen, far);
    result(why.empty(), name, why.empty() ? format("%d matches at 32768, %d-bit code", far, c.dcode_bits) : why);
  }

  // R4: WORST CODE SET
  {
    std::string name = "R4 worst code set table-ready latency (worst_table)";
    const Prepared* p = find("worst_table");
    const RefBlock* worst = nullptr;
    if (p)
      for (auto& b : p->ref.blocks) {
        if (b.type != 2 || b.litlen_codes != 286 || b.dist_codes != 30) continue;
        int long_codes = int(std::count(b.lengths.begin(), b.lengths.begin() + 286, 15));
        if (long_codes == 256) worst = &b;
      }
    if (!worst) {
      result(false, name, "no block with 286 codes, 256 of 15 bits, and 30 distance codes");
    } else {
      Feed feed;
      feed.seed = seed;
      Outcome o = bench.run(p->deflate, feed);
      std::string why = check_complete(o, *p);
      int worst_latency = 0;
      for (auto& l : o.latencies) worst_latency = std::max(worst_latency, int(l.table_ready - l.block_start));
      if (why.empty() && o.latencies.empty()) why = "no block_start and table_ready seen";
      if (why.empty() && worst_latency > kTableReadyLimit)
        why = format("%d cycles, limit %d", worst_latency, kTableReadyLimit);
      std::printf("table-ready latency, worst code set: %d cycles (formula %d, limit %d)\n", worst_latency,
                  build_formula(286, 30), kTableReadyLimit);
      result(why.empty(), name, why.empty() ? format("%d cycles", worst_latency) : why);
    }
  }
  {
    int most = 0;
    std::string where;
    for (auto& [stream, l] : dynamic_latency) {
      int cycles = int(l.table_ready - l.block_start);
      if (cycles > most) most = cycles, where = stream;
    }
    std::printf("table-ready latency: %zu dynamic blocks, maximum %d cycles (%s), limit %d\n",
                dynamic_latency.size(), most, where.c_str(), kTableReadyLimit);
    std::string offsets;
    for (auto& [offset, blocks] : formula_offsets) offsets += format(" %+d:%d", offset, blocks);
    std::printf("table-ready latency minus build formula, offset:blocks%s\n", offsets.c_str());
    bool ok = !dynamic_latency.empty() && most <= kTableReadyLimit;
    result(ok, "R4 table-ready latency of every dynamic block",
           dynamic_latency.empty() ? "no dynamic block measured" : format("maximum %d cycles", most));
    bool exact = formula_blocks > 0 && formula_offsets.size() == 1 && formula_offsets.begin()->first == 0;
    result(exact, "table-ready latency follows the build formula",
           format("%d blocks, offsets%s", formula_blocks, offsets.c_str()));
  }

  // ENGINE TIMING: LITERAL-ONLY FIXED BLOCKS
  {
    std::mt19937 rng(seed + 41);
    std::vector<uint8_t> plain(1000);
    for (auto& b : plain) b = uint8_t(rng());
    BitWriter w;
    w.put(0, 1);
    w.put(1, 2);
    for (uint8_t b : plain) put_fixed_literal(w, b);
    put_fixed_literal(w, 256);
    w.put(1, 1);
    w.put(1, 2);
    for (uint8_t b : plain) put_fixed_literal(w, b);
    put_fixed_literal(w, 256);
    std::vector<uint8_t> expected = plain;
    expected.insert(expected.end(), plain.begin(), plain.end());
    Outcome o;
    std::string why = run_directed(bench, w.bytes, expected, o);
    if (why.empty() && (o.tokens.size() < 2 * plain.size() || o.tokens[0].kind != 0)) why = "not one LITS token a literal";

    // LITS tokens of each block, one a cycle. The first block is followed by
    // more input, the second ends the stream.
    const char* names[2] = {"timing literal-only fixed block, one literal a cycle",
                            "timing literal-only fixed block at the end of the input, one literal a cycle"};
    for (int block = 0; block < 2; block++) {
      std::string block_why = why;
      uint64_t span = 0;
      if (block_why.empty()) {
        size_t first = size_t(block) * plain.size();
        span = o.tokens[first + plain.size() - 1].cycle - o.tokens[first].cycle + 1;
        if (span != plain.size()) {
          size_t gap = first;
          while (gap + 1 < first + plain.size() && o.tokens[gap + 1].cycle == o.tokens[gap].cycle + 1) gap++;
          block_why = format("%zu literals in %llu cycles, first gap after literal %zu", plain.size(),
                             (unsigned long long)span, gap - first);
        }
      }
      result(block_why.empty(), names[block],
             block_why.empty() ? format("%zu literals in %llu cycles", plain.size(), (unsigned long long)span) : block_why);
    }

    std::string build_why;
    int first = -1, second = -1;
    if (o.latencies.size() != 2) {
      build_why = format("%zu table_ready pulses, expected 2", o.latencies.size());
    } else {
      first = int(o.latencies[0].table_ready - o.latencies[0].block_start);
      second = int(o.latencies[1].table_ready - o.latencies[1].block_start);
      // A reused set builds nothing. The pulses of that case are allowed one
      // cycle apart, because fixed_hit is registered after the header cycle.
      if (first != build_formula(288, 32) || second > 1)
        build_why = format("first %d cycles (formula %d), second %d (expected at most 1)", first,
                           build_formula(288, 32), second);
    }
    result(build_why.empty(), "timing fixed code built once, then reused",
           build_why.empty() ? format("first %d cycles, second %d", first, second) : build_why);
  }

  // ENGINE TIMING: FIXED CODE KEPT IN THE IDLE SET
  // Fixed, dynamic, fixed. The last block finds the fixed code in the set
  // that the dynamic block did not overwrite and builds nothing.
  {
    std::mt19937 rng(seed + 43);
    std::vector<uint8_t> plain(300);
    for (auto& b : plain) b = uint8_t('a' + rng() % 8);
    std::vector<uint8_t> lengths(258, 0);
    for (int s = 'a'; s < 'a' + 7; s++) lengths[s] = 3;
    lengths['a' + 7] = 4;
    lengths[256] = 4;
    lengths[257] = 1;
    std::vector<uint32_t> codes = canonical_codes(lengths.data(), 257);
    BitWriter w;
    w.put(0, 1);
    w.put(1, 2);
    for (uint8_t b : plain) put_fixed_literal(w, b);
    put_fixed_literal(w, 256);
    put_dynamic_header(w, lengths, 257, false);
    for (uint8_t b : plain) w.code(codes[b], lengths[b]);
    w.code(codes[256], lengths[256]);
    w.put(1, 1);
    w.put(1, 2);
    for (uint8_t b : plain) put_fixed_literal(w, b);
    put_fixed_literal(w, 256);
    std::vector<uint8_t> expected;
    for (int k = 0; k < 3; k++) expected.insert(expected.end(), plain.begin(), plain.end());
    Outcome o;
    std::string why = run_directed(bench, w.bytes, expected, o);
    std::vector<int> cycles;
    for (auto& l : o.latencies) cycles.push_back(int(l.table_ready - l.block_start));
    if (why.empty() && cycles.size() != 3) why = format("%zu table_ready pulses, expected 3", cycles.size());
    if (why.empty() && (cycles[0] != build_formula(288, 32) || cycles[1] != build_formula(257, 1) || cycles[2] > 1))
      why = format("%d, %d and %d cycles, expected %d, %d and at most 1", cycles[0], cycles[1], cycles[2],
                   build_formula(288, 32), build_formula(257, 1));
    result(why.empty(), "timing fixed code kept in the idle set during a dynamic block",
           why.empty() ? format("%d, %d and %d cycles", cycles[0], cycles[1], cycles[2]) : why);
  }

  // ENGINE TIMING: STORED BLOCKS
  for (int size : {1, 7, 8, 9, 100, 1000, 4096, 65535}) {
    std::mt19937 rng(seed + size);
    std::vector<uint8_t> plain(size);
    for (auto& b : plain) b = uint8_t(rng());
    BitWriter w;
    put_stored(w, plain, true);
    Outcome o;
    std::string why = run_directed(bench, w.bytes, plain, o);
    int lits = 0;
    uint64_t first = 0, last = 0;
    for (auto& t : o.tokens)
      if (t.kind == 0) {
        if (!lits) first = t.cycle;
        last = t.cycle;
        lits++;
      }
    int want = (size + 7) / 8;
    uint64_t span = lits ? last - first + 1 : 0;
    if (why.empty() && (lits != want || span != uint64_t(want)))
      why = format("%d LITS tokens over %llu cycles, expected %d", lits, (unsigned long long)span, want);
    result(why.empty(), format("timing stored block of %d bytes, 8 bytes a cycle", size),
           why.empty() ? format("%d tokens in %llu cycles", lits, (unsigned long long)span) : why);
  }

  // TRAILER CAPTURE
  for (auto& p : streams) {
    const CorpusStream& s = *p.stream;
    if (s.wrapper == "raw" || p.zlib.verdict != kOk) continue;
    size_t parts = s.wrapper == "gzip" ? 2 : 1;
    size_t at = p.zlib.consumed;
    if (at + 4 * parts > p.deflate.size()) continue;
    uint64_t want = 0;
    for (size_t i = 0; i < 4 * parts; i++) want |= uint64_t(p.deflate[at + i]) << (8 * i);
    Feed feed;
    feed.wrapper = wrapper_code(s.wrapper);
    Outcome o = bench.run(p.deflate, feed);
    std::string why;
    if (!o.done || o.trailer_pulses != 1) why = describe(o) + format(", %d trailer pulses", o.trailer_pulses);
    else if (o.trailer != want) why = format("trailer %016llx, expected %016llx", (unsigned long long)o.trailer,
                                             (unsigned long long)want);
    else if (o.output != p.zlib.output) why = first_difference(o.output, p.zlib.output);
    result(why.empty(), "trailer " + s.name, why);
  }

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
