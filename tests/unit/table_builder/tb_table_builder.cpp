#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <queue>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vtable_builder.h"
#include "deflate_ref.h"
#include "verilated.h"

using namespace unit;

namespace {

constexpr int kTableReadyLimit = 1500;
constexpr int kLitRoot = 9;
constexpr int kDistRoot = 9;
constexpr int kLongEntries = 512;
constexpr int kDistLongBase = 432;  // first distance sub-table
constexpr int kBuildFill = 512;

int passed = 0;
int failed = 0;
bool plant = false;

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

// ENTRY FIELDS
enum Kind { kLit = 0, kLen = 1, kPair = 2, kEob = 3, kSub = 4, kErr = 5, kDist = 0 };

uint64_t field(uint64_t entry, int high, int low) {
  return (entry >> low) & ((uint64_t(1) << (high - low + 1)) - 1);
}

int length_base(int index) {
  if (plant && index == 8) return 12;
  return kLengthBase[index];
}

// EXPECTED ENTRIES
// Canonical codes per RFC 1951 section 3.2.2, written in the entry formats
// of the specification. An entry is described by its kind and the fields
// that the kind defines, and only those are compared.
struct Expected {
  int kind = kErr;
  int total = -1;                 // -1 where the format leaves it open
  std::vector<std::pair<std::pair<int, int>, uint64_t>> fields;  // (high, low) -> value
  int sub_width = 0;              // SUB entries: the width; the base is checked by layout
};

struct Code {
  std::vector<int> length, reversed;
  int n = 0;
  void build(const uint8_t* lengths, int count) {
    n = count;
    length.assign(lengths, lengths + count);
    reversed.assign(count, 0);
    int per_length[16] = {};
    for (int s = 0; s < count; s++) per_length[lengths[s]]++;
    per_length[0] = 0;
    int next[16] = {};
    int code = 0;
    for (int l = 1; l < 16; l++) {
      code = (code + per_length[l - 1]) << 1;
      next[l] = code;
    }
    for (int s = 0; s < count; s++) {
      int l = lengths[s];
      if (!l) continue;
      int c = next[l]++;
      int r = 0;
      for (int i = 0; i < l; i++) r |= ((c >> (l - 1 - i)) & 1) << i;
      reversed[s] = r;
    }
  }
  // The symbol whose whole code lies in the low `known` bits of `bits`
  int match(uint32_t bits, int known, int& len) const {
    for (int s = 0; s < n; s++) {
      int l = length[s];
      if (l && l <= known && (bits & ((1u << l) - 1)) == uint32_t(reversed[s])) {
        len = l;
        return s;
      }
    }
    return -1;
  }
  // Widest code beyond the root that starts with these root bits
  int long_width(uint32_t prefix, int root) const {
    int width = 0;
    for (int s = 0; s < n; s++)
      if (length[s] > root && (reversed[s] & ((1u << root) - 1)) == int(prefix))
        width = std::max(width, length[s] - root);
    return width;
  }
};

Expected make_lit(const std::vector<int>& literals, int total) {
  Expected e;
  e.kind = kLit;
  e.total = total;
  e.fields.push_back({{9, 8}, literals.size()});
  for (size_t i = 0; i < literals.size(); i++)
    e.fields.push_back({{int(17 + 8 * i), int(10 + 8 * i)}, uint64_t(literals[i])});
  return e;
}

Expected make_len(int symbol, int length) {
  Expected e;
  int index = symbol - 257;
  e.kind = kLen;
  e.total = length + kLengthExtra[index];
  e.fields = {{{16, 8}, uint64_t(length_base(index))}, {{20, 17}, kLengthExtra[index]}, {{25, 21}, uint64_t(length)}};
  return e;
}

Expected make_simple(int kind, int total) {
  Expected e;
  e.kind = kind;
  e.total = total;
  return e;
}

Expected make_dist(int dsym, int length) {
  if (dsym > 29) return make_simple(kErr, -1);
  Expected e;
  e.kind = kDist;
  e.total = length + kDistExtra[dsym];
  e.fields = {{{11, 8}, kDistExtra[dsym]}, {{15, 12}, uint64_t(length)}, {{30, 16}, uint64_t(kDistBase[dsym] - 1)}};
  return e;
}

Expected make_sub(int width) {
  Expected e;
  e.kind = kSub;
  e.total = 0;
  e.sub_width = width;
  e.fields = {{{21, 18}, uint64_t(width)}};
  return e;
}

Expected litlen_short(const Code& lit, const Code& dist, uint32_t index, int symbol, int length) {
  if (symbol < 256) {
    std::vector<int> literals = {symbol};
    int used = length;
    while (literals.size() < 3) {
      int next_length;
      int next = lit.match(index >> used, kLitRoot - used, next_length);
      if (next < 0 || next >= 256) break;
      literals.push_back(next);
      used += next_length;
    }
    return make_lit(literals, used);
  }
  if (symbol == 256) return make_simple(kEob, length);
  if (symbol > 285) return make_simple(kErr, -1);
  int extra = kLengthExtra[symbol - 257];
  int start = length + extra;
  if (start <= kLitRoot) {
    int dlen;
    int dsym = dist.match(index >> start, std::min(kLitRoot - start, kDistRoot), dlen);
    if (dsym >= 0 && dsym <= 29) {
      Expected e;
      e.kind = kPair;
      int doff = start + dlen;
      e.total = doff + kDistExtra[dsym];
      int value = length_base(symbol - 257) + int((index >> length) & ((1u << extra) - 1));
      e.fields = {{{16, 8}, uint64_t(value)}, {{21, 17}, uint64_t(dsym)}, {{26, 22}, uint64_t(doff)}};
      return e;
    }
  }
  return make_len(symbol, length);
}

Expected litlen_long(int symbol, int length) {
  if (symbol < 256) return make_lit({symbol}, length);
  if (symbol == 256) return make_simple(kEob, length);
  if (symbol > 285) return make_simple(kErr, -1);
  return make_len(symbol, length);
}

struct CodeSet {
  std::string name;
  bool fixed = false;
  int litlen_codes = 0, dist_codes = 0;
  std::vector<uint8_t> lengths;  // lit/len then distance
};

struct ExpectedSet {
  std::vector<Expected> lit, dist;
  Code lit_code, dist_code;
};

ExpectedSet expect(const CodeSet& set) {
  ExpectedSet x;
  x.lit_code.build(set.lengths.data(), set.litlen_codes);
  x.dist_code.build(set.lengths.data() + set.litlen_codes, set.dist_codes);
  x.lit.resize(1 << kLitRoot);
  x.dist.resize(1 << kDistRoot);
  for (uint32_t i = 0; i < x.lit.size(); i++) {
    int length;
    int symbol = x.lit_code.match(i, kLitRoot, length);
    if (symbol >= 0) x.lit[i] = litlen_short(x.lit_code, x.dist_code, i, symbol, length);
    else if (int width = x.lit_code.long_width(i, kLitRoot)) x.lit[i] = make_sub(width);
    else x.lit[i] = make_simple(kErr, -1);
  }
  for (uint32_t i = 0; i < x.dist.size(); i++) {
    int length;
    int dsym = x.dist_code.match(i, kDistRoot, length);
    if (dsym >= 0) x.dist[i] = make_dist(dsym, length);
    else if (int width = x.dist_code.long_width(i, kDistRoot)) x.dist[i] = make_sub(width);
    else x.dist[i] = make_simple(kErr, -1);
  }
  return x;
}

// Expected entries seen, by kind, to show what the sets exercised
std::map<std::string, long> kinds_checked;

// Empty when the entry agrees with every field its kind defines
std::string compare(uint64_t got, const Expected& want, bool distance = false) {
  static const char* names[] = {"LIT", "LEN", "PAIR", "EOB", "SUB", "ERR"};
  std::string label = distance && want.kind == kDist ? "DIST" : names[want.kind];
  if (want.kind == kLit && !distance) label += format("%d", int(want.fields[0].second));
  kinds_checked[label]++;
  int kind = int(field(got, 7, 5));
  if (kind != want.kind) return format("kind %d, expected %d (entry %09llx)", kind, want.kind, (unsigned long long)got);
  if (want.total >= 0 && int(field(got, 4, 0)) != want.total)
    return format("total %d, expected %d (entry %09llx)", int(field(got, 4, 0)), want.total, (unsigned long long)got);
  for (auto& [bits, value] : want.fields)
    if (field(got, bits.first, bits.second) != value)
      return format("bits %d:%d are %llu, expected %llu (entry %09llx)", bits.first, bits.second,
                    (unsigned long long)field(got, bits.first, bits.second), (unsigned long long)value,
                    (unsigned long long)got);
  return "";
}

// TABLE BUILDER DRIVER
class Bench {
 public:
  Bench() : context_(new VerilatedContext), dut_(new Vtable_builder(context_.get())) {
    idle();
    dut_->rst = 1;
    for (int i = 0; i < 4; i++) tick();
    dut_->rst = 0;
    tick();
  }

  void idle() {
    dut_->header_start = 0;
    dut_->run_valid = 0;
    dut_->build_dynamic = 0;
    dut_->build_fixed = 0;
    dut_->select_fixed = 0;
    dut_->__SYM__abort = 0;
  }

  void tick() {
    dut_->clk = 1;
    dut_->eval();
    dut_->clk = 0;
    dut_->eval();
    cycle_++;
  }

  // Code lengths go in as the code-length decoder would send them: single
  // lengths, repeats of 3 to 6 of the previous length and zero runs of 3 to
  // 138, one a cycle. build_dynamic comes with the last run.
  void send_lengths(const CodeSet& set, std::mt19937& rng) {
    dut_->litlen_codes = set.litlen_codes;
    dut_->dist_codes = set.dist_codes;
    dut_->header_start = 1;
    tick();
    idle();
    for (int i = 0; i < 9; i++) tick();
    std::vector<std::pair<int, int>> runs;  // value, count
    int total = int(set.lengths.size());
    for (int at = 0; at < total;) {
      int value = set.lengths[at];
      int same = 1;
      while (at + same < total && set.lengths[at + same] == value) same++;
      int count = 1;
      if (value == 0 && same >= 3 && rng() % 4) count = std::min(same, 3 + int(rng() % 136));
      else if (value != 0 && !runs.empty() && runs.back().first == value && same >= 3 && rng() % 4)
        count = std::min(same, 3 + int(rng() % 4));
      runs.push_back({value, count});
      at += count;
    }
    int position = 0;
    for (size_t k = 0; k < runs.size(); k++) {
      dut_->run_valid = 1;
      dut_->run_value = runs[k].first;
      dut_->run_count = runs[k].second;
      dut_->run_position = position;
      position += runs[k].second;
      if (k + 1 == runs.size()) {
        dut_->build_dynamic = 1;
        build_cycle_ = cycle_;
      }
      tick();
      idle();
    }
  }

  void start_fixed() {
    dut_->build_fixed = 1;
    build_cycle_ = cycle_;
    tick();
    idle();
  }

  // Cycles to the ready pulse, -1 on set_error, -2 on a time-out
  int wait_ready(int& error_code) {
    for (int n = 1; n < 4000; n++) {
      if (dut_->ready) return n;
      if (dut_->set_error) {
        error_code = dut_->set_error_code;
        return -1;
      }
      tick();
    }
    return -2;
  }

  // One lookup of every address, read a cycle after it is presented
  void sweep(std::vector<uint64_t>& lit, std::vector<uint64_t>& dist, std::vector<uint64_t>& longs) {
    lit.assign(1 << kLitRoot, 0);
    dist.assign(1 << kDistRoot, 0);
    longs.assign(kLongEntries, 0);
    for (int a = 0; a <= 512; a++) {
      if (a > 0) {
        lit[a - 1] = dut_->lit_entry;
        dist[a - 1] = dut_->dist_entry;
        longs[a - 1] = dut_->long_entry;
      }
      dut_->lit_addr = a & 511;
      dut_->dist_addr = a & 511;
      dut_->long_addr = a & 511;
      tick();
    }
  }

  Vtable_builder* dut() { return dut_.get(); }
  uint64_t cycle() const { return cycle_; }

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vtable_builder> dut_;
  uint64_t cycle_ = 0;

 public:
  uint64_t build_cycle_ = 0;     // cycle in which the build pulse is high
};

// Compares a swept table set with the expected one, including the long-table
// layout: lit/len sub-tables from address 0, distance sub-tables from
// kDistLongBase, no overlap, all within the table.
std::string check_set(const ExpectedSet& x, const std::vector<uint64_t>& lit, const std::vector<uint64_t>& dist,
                      const std::vector<uint64_t>& longs, int& entries_checked) {
  entries_checked = 0;
  std::vector<int> owner(kLongEntries, -1);
  int lit_end = 0, dist_low = kLongEntries;
  bool any_lit = false;
  int lit_low = kLongEntries;
  auto place = [&](uint64_t entry, int width, int tag) -> std::string {
    int base = int(field(entry, 17, 8));
    if (base + (1 << width) > kLongEntries) return format("sub-table at %d of %d entries overflows", base, 1 << width);
    for (int k = 0; k < (1 << width); k++) {
      if (owner[base + k] >= 0 && owner[base + k] != tag) return format("sub-tables overlap at %d", base + k);
      owner[base + k] = tag;
    }
    return "";
  };

  for (uint32_t i = 0; i < lit.size(); i++) {
    std::string why = compare(lit[i], x.lit[i]);
    entries_checked++;
    if (!why.empty()) return format("lit/len index %03x: ", i) + why;
    if (x.lit[i].kind != kSub) continue;
    int width = x.lit[i].sub_width;
    if ((why = place(lit[i], width, int(i))).size()) return why;
    int base = int(field(lit[i], 17, 8));
    any_lit = true;
    lit_low = std::min(lit_low, base);
    lit_end = std::max(lit_end, base + (1 << width));
    for (uint32_t k = 0; k < (1u << width); k++) {
      int length;
      int symbol = x.lit_code.match(i | (k << kLitRoot), kLitRoot + width, length);
      Expected want = symbol >= 0 ? litlen_long(symbol, length) : make_simple(kErr, -1);
      entries_checked++;
      if ((why = compare(longs[base + k], want)).size())
        return format("long entry %03x (lit/len index %03x, sub-index %u): ", base + int(k), i, k) + why;
    }
  }
  for (uint32_t i = 0; i < dist.size(); i++) {
    std::string why = compare(dist[i], x.dist[i], true);
    entries_checked++;
    if (!why.empty()) return format("distance index %03x: ", i) + why;
    if (x.dist[i].kind != kSub) continue;
    int width = x.dist[i].sub_width;
    if ((why = place(dist[i], width, 1024 + int(i))).size()) return why;
    int base = int(field(dist[i], 17, 8));
    dist_low = std::min(dist_low, base);
    for (uint32_t k = 0; k < (1u << width); k++) {
      int length;
      int dsym = x.dist_code.match(i | (k << kDistRoot), kDistRoot + width, length);
      Expected want = dsym >= 0 ? make_dist(dsym, length) : make_simple(kErr, -1);
      entries_checked++;
      if ((why = compare(longs[base + k], want, true)).size())
        return format("long entry %03x (distance index %03x, sub-index %u): ", base + int(k), i, k) + why;
    }
  }
  if (any_lit && lit_low != 0) return format("first lit/len sub-table at %d, not 0", lit_low);
  if (dist_low != kLongEntries && dist_low != kDistLongBase)
    return format("first distance sub-table at %d, not %d", dist_low, kDistLongBase);
  if (lit_end > kDistLongBase) return format("lit/len sub-tables end at %d, above %d", lit_end, kDistLongBase);
  return "";
}

// DIRECTED CODE SETS
std::vector<uint8_t> huffman_lengths(const std::vector<int>& frequency) {
  using Node = std::pair<long, int>;
  std::priority_queue<Node, std::vector<Node>, std::greater<Node>> heap;
  std::vector<int> parent(2 * frequency.size(), -1);
  int next = int(frequency.size());
  for (size_t s = 0; s < frequency.size(); s++)
    if (frequency[s]) heap.push({frequency[s], int(s)});
  std::vector<uint8_t> lengths(frequency.size(), 0);
  if (heap.size() == 1) {
    lengths[heap.top().second] = 1;
    return lengths;
  }
  while (heap.size() > 1) {
    Node a = heap.top();
    heap.pop();
    Node b = heap.top();
    heap.pop();
    parent[a.second] = parent[b.second] = next;
    heap.push({a.first + b.first, next++});
  }
  for (size_t s = 0; s < frequency.size(); s++) {
    if (!frequency[s]) continue;
    int depth = 0;
    for (int at = int(s); parent[at] >= 0; at = parent[at]) depth++;
    lengths[s] = uint8_t(depth);
  }
  return lengths;
}

CodeSet small_set(std::mt19937& rng) {
  CodeSet set;
  set.name = "small dynamic code";
  set.litlen_codes = 266;
  set.dist_codes = 8;
  std::vector<int> lit(266, 0), dist(8, 0);
  for (int s : {'a', 'e', 't', ' ', 'o', '\n', '0', '1'}) lit[s] = 20 + int(rng() % 400);
  lit[256] = 1;
  for (int s = 257; s < 266; s++) lit[s] = 5 + int(rng() % 80);
  for (int s = 0; s < 8; s++) dist[s] = 1 + int(rng() % 50);
  set.lengths = huffman_lengths(lit);
  auto d = huffman_lengths(dist);
  set.lengths.insert(set.lengths.end(), d.begin(), d.end());
  return set;
}

// 286 lit/len codes with the 256 literals at 15 bits, 30 distance codes of
// which 20 are longer than the distance root.
CodeSet worst_set() {
  CodeSet set;
  set.name = "worst code set, 256 codes of 15 bits";
  set.litlen_codes = 286;
  set.dist_codes = 30;
  set.lengths.assign(256, 15);
  for (int i = 0; i < 30; i++) set.lengths.push_back(i < 10 ? 4 : i < 17 ? 5 : i < 23 ? 6 : 7);
  for (int i = 0; i < 30; i++) set.lengths.push_back(i < 10 ? i + 1 : i < 22 ? 14 : 15);
  return set;
}

// The largest sub-table layouts of a 9-bit root: 340 lit/len entries from
// 286 codes and 80 distance entries from 30 codes, the bounds of the
// specification's long-code table.
CodeSet largest_layout_set() {
  CodeSet set;
  set.name = "largest sub-table layouts, 340 lit/len and 80 distance entries";
  set.litlen_codes = 286;
  set.dist_codes = 30;
  const std::vector<std::pair<int, int>> lit = {{2, 3}, {10, 233}, {11, 45}, {12, 1}, {13, 1}, {14, 1}, {15, 2}};
  const std::vector<std::pair<int, int>> dist = {{2, 3}, {3, 1}, {4, 1}, {5, 1}, {6, 1}, {10, 13},
                                                 {11, 5}, {12, 1}, {13, 1}, {14, 1}, {15, 2}};
  for (auto& [length, count] : lit) set.lengths.insert(set.lengths.end(), count, uint8_t(length));
  for (auto& [length, count] : dist) set.lengths.insert(set.lengths.end(), count, uint8_t(length));
  return set;
}

bool complete(const uint8_t* lengths, int count) {
  long space = 0;
  for (int s = 0; s < count; s++)
    if (lengths[s]) space += 1L << (15 - lengths[s]);
  return space == (1L << 15);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string manifest;
  uint32_t seed = 1;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--manifest" && i + 1 < argc) manifest = argv[++i];
    else if (arg == "--plant") plant = true;
    else if (arg == "--seed" && i + 1 < argc) seed = uint32_t(std::atoi(argv[++i]));
  }
  if (plant) std::printf("planted: expected length base of lit/len symbol 265 moved from 11 to 12\n");
  std::mt19937 rng(seed);

  // CODE SETS
  std::vector<CodeSet> sets;
  CodeSet fixed;
  fixed.name = "fixed code";
  fixed.fixed = true;
  fixed.litlen_codes = 288;
  fixed.dist_codes = 32;
  fixed.lengths = fixed_lengths();
  sets.push_back(fixed);
  sets.push_back(small_set(rng));
  sets.push_back(worst_set());
  sets.push_back(largest_layout_set());
  {
    CodeSet single;
    single.name = "single one-bit codes";
    single.litlen_codes = 257;
    single.dist_codes = 1;
    single.lengths.assign(258, 0);
    single.lengths[256] = 1;
    single.lengths[257] = 1;
    sets.push_back(single);
    CodeSet empty = small_set(rng);
    empty.name = "empty distance set";
    std::fill(empty.lengths.begin() + empty.litlen_codes, empty.lengths.end(), 0);
    sets.push_back(empty);
  }
  for (int i = 1; i < 4; i++)
    if (!complete(sets[i].lengths.data(), sets[i].litlen_codes) ||
        !complete(sets[i].lengths.data() + sets[i].litlen_codes, sets[i].dist_codes))
      result(false, "directed set " + sets[i].name, "not a complete code");

  // Every distinct dynamic code set of the corpus
  std::vector<CorpusStream> corpus;
  std::string problem;
  if (manifest.empty() || !read_manifest(manifest, corpus, problem)) {
    result(false, "corpus", manifest.empty() ? "no --manifest given" : problem);
  } else {
    std::set<std::vector<uint8_t>> seen;
    int worst_found = 0;
    for (auto& s : corpus) {
      if (s.verdict_code != kOk) continue;
      size_t at = deflate_offset(s.data, s.wrapper);
      RefResult ref = RefInflate().run(s.data.data() + at, s.data.size() - at);
      if (!ref.complete) {
        result(false, "corpus " + s.name, "harness decoder could not parse the stream");
        continue;
      }
      int block = 0;
      for (auto& b : ref.blocks) {
        block++;
        if (b.type != 2) continue;
        std::vector<uint8_t> key = b.lengths;
        key.push_back(uint8_t(b.litlen_codes - 257));
        if (!seen.insert(key).second) continue;
        CodeSet set;
        set.name = format("%s block %d", s.name.c_str(), block);
        set.litlen_codes = b.litlen_codes;
        set.dist_codes = b.dist_codes;
        set.lengths = b.lengths;
        if (b.litlen_codes == 286 && b.dist_codes == 30 && std::count(b.lengths.begin(), b.lengths.begin() + 286, 15) == 256) {
          set.name = "worst code set of the corpus, " + set.name;
          worst_found++;
        }
        sets.push_back(set);
      }
    }
    result(worst_found > 0, "corpus holds the worst code set", format("%d blocks", worst_found));
  }

  // BUILD, THEN CHECK EVERY ENTRY
  // Each set is swept after its ready pulse. The previous set is swept again
  // while the next one builds, because the builder must write only the set
  // that the decoder is not reading.
  Bench bench;
  std::vector<uint64_t> lit, dist, longs;
  const ExpectedSet* previous = nullptr;
  ExpectedSet previous_storage;
  std::string previous_name;
  int most = 0;
  std::string most_name;
  std::set<int> formula_offsets;  // latency minus the build formula, every set
  int dynamic_builds = 0, shadow_checks = 0;
  std::string shadow_fault;
  bool holds_fixed[2] = {false, false};  // by build parity, the set each build writes
  int builds = 0;

  for (auto& set : sets) {
    ExpectedSet x = expect(set);
    if (set.fixed) bench.start_fixed();
    else bench.send_lengths(set, rng);

    if (previous) {
      int checked;
      bench.sweep(lit, dist, longs);
      std::string why = check_set(*previous, lit, dist, longs, checked);
      shadow_checks++;
      if (!why.empty() && shadow_fault.empty()) shadow_fault = previous_name + " during the next build: " + why;
    }
    int error = 0;
    int cycles = bench.wait_ready(error);
    if (cycles < 0) {
      result(false, "entries " + set.name, cycles == -1 ? format("set_error %d", error) : "no ready pulse");
      previous = nullptr;
      continue;
    }
    (void)cycles;
    int latency = int(bench.cycle() - bench.build_cycle_);
    formula_offsets.insert(latency - (24 + std::max(set.litlen_codes, set.dist_codes) + kBuildFill));
    holds_fixed[builds++ % 2] = set.fixed;
    if (!set.fixed) {
      dynamic_builds++;
      if (latency > most) most = latency, most_name = set.name;
    }
    bench.tick();
    int checked;
    bench.sweep(lit, dist, longs);
    std::string why = check_set(x, lit, dist, longs, checked);
    bool cached = holds_fixed[0] || holds_fixed[1];
    if (why.empty() && bool(bench.dut()->fixed_cached) != cached)
      why = format("fixed_cached is %d, expected %d", int(bench.dut()->fixed_cached), int(cached));
    result(why.empty(), "entries " + set.name,
           why.empty() ? format("%d entries, ready after %d cycles", checked, latency) : why);
    previous_storage = x;
    previous = &previous_storage;
    previous_name = set.name;
  }
  result(shadow_fault.empty() && shadow_checks > 0, "lookups read the previous set during a build",
         shadow_fault.empty() ? format("%d sets", shadow_checks) : shadow_fault);

  std::string kinds;
  for (auto& [label, count] : kinds_checked) kinds += format(" %s %ld", label.c_str(), count);
  std::printf("entries checked by kind:%s\n", kinds.c_str());
  std::printf("build latency: %d dynamic sets, maximum %d cycles (%s), limit %d\n", dynamic_builds, most,
              most_name.c_str(), kTableReadyLimit);
  result(dynamic_builds > 0 && most <= kTableReadyLimit, "R4 build latency of every dynamic set",
         format("maximum %d cycles", most));
  std::string offsets;
  for (int offset : formula_offsets) offsets += format(" %d", offset);
  result(formula_offsets.size() == 1, "every build takes 24 + max(HLIT + 257, HDIST + 1) + 512 cycles",
         "latency minus formula:" + offsets);

  // FIXED CODE IN THE IDLE SET
  // The fixed code is built, then a dynamic set is read. A fixed block's
  // header moves the lookups back to the fixed set from the lookup it
  // issues, and they stay there. The next build goes to the other set and
  // keeps the fixed one, and the build after it overwrites the fixed set.
  {
    CodeSet fixed_code = sets[0];
    ExpectedSet fixed_expected = expect(fixed_code);
    std::string why;
    auto build = [&](const CodeSet& set) {
      if (set.fixed) bench.start_fixed();
      else bench.send_lengths(set, rng);
      int error = 0;
      if (bench.wait_ready(error) < 0 && why.empty()) why = "no ready pulse for " + set.name;
      bench.tick();
    };
    auto cached = [&](bool want, const char* when) {
      if (why.empty() && bool(bench.dut()->fixed_cached) != want)
        why = format("fixed_cached is %d %s", int(bench.dut()->fixed_cached), when);
    };
    auto reads = [&](const ExpectedSet& x, const char* when) {
      int checked;
      bench.sweep(lit, dist, longs);
      std::string fault = check_set(x, lit, dist, longs, checked);
      if (why.empty() && !fault.empty()) why = std::string(when) + ": " + fault;
    };
    CodeSet first = small_set(rng), second = small_set(rng), third = small_set(rng);
    build(fixed_code);
    build(first);
    cached(true, "with the fixed code in the idle set");
    reads(expect(first), "before the fixed block");

    // The read set is a register, so the first address after the header reads it.
    bench.dut()->select_fixed = 1;
    bench.tick();
    bench.idle();
    bench.dut()->lit_addr = 0x1f;
    bench.tick();
    std::string first_lookup = compare(bench.dut()->lit_entry, fixed_expected.lit[0x1f]);
    if (why.empty() && !first_lookup.empty()) why = "lookup issued after select_fixed: " + first_lookup;
    reads(fixed_expected, "after the fixed block header");
    cached(true, "after the fixed block header");

    build(second);
    reads(expect(second), "after the next build");
    cached(true, "after a build into the other set");
    build(third);
    reads(expect(third), "after the build over the fixed set");
    cached(false, "after the build over the fixed set");

    build(fixed_code);
    bench.dut()->__SYM__abort = 1;
    bench.tick();
    bench.idle();
    cached(false, "after an abort");
    result(why.empty(), "fixed code read from the idle set, kept until that set is rebuilt", why);
  }

  // REJECTED SETS
  struct Rejected {
    const char* name;
    int code;
    CodeSet set;
  };
  std::vector<Rejected> rejected;
  {
    CodeSet over = small_set(rng);
    over.lengths['a'] = 1;
    over.lengths['e'] = 1;
    over.lengths['t'] = 1;
    rejected.push_back({"oversubscribed lit/len set", kBadLitLenSet, over});
    CodeSet incomplete = small_set(rng);
    std::fill(incomplete.lengths.begin() + incomplete.litlen_codes, incomplete.lengths.end(), 0);
    incomplete.lengths[incomplete.litlen_codes] = 2;
    incomplete.lengths[incomplete.litlen_codes + 1] = 2;
    rejected.push_back({"incomplete distance set", kBadDistSet, incomplete});
    CodeSet no_eob = small_set(rng);
    no_eob.lengths[256] = 0;
    rejected.push_back({"no end-of-block code", kMissingEob, no_eob});
    CodeSet lonely = small_set(rng);
    std::fill(lonely.lengths.begin(), lonely.lengths.begin() + lonely.litlen_codes, 0);
    lonely.lengths[256] = 2;
    rejected.push_back({"single lit/len code of two bits", kBadLitLenSet, lonely});
  }
  for (auto& r : rejected) {
    bench.send_lengths(r.set, rng);
    int error = 0;
    int cycles = bench.wait_ready(error);
    std::string why;
    if (cycles != -1) why = cycles == -2 ? "no set_error and no ready" : "ready instead of set_error";
    else if (error != r.code) why = format("set_error %d, expected %d", error, r.code);
    for (int i = 0; i < 1000 && why.empty(); i++) {
      if (bench.dut()->ready) why = "ready pulse after set_error";
      bench.tick();
    }
    result(why.empty(), format("rejected %s", r.name), why.empty() ? format("set_error %d", error) : why);
  }

  // ABORT
  {
    CodeSet first = worst_set();
    bench.send_lengths(first, rng);
    for (int i = 0; i < 300; i++) bench.tick();
    bench.dut()->__SYM__abort = 1;
    bench.tick();
    bench.idle();
    std::string why;
    for (int i = 0; i < 1000 && why.empty(); i++) {
      if (bench.dut()->ready) why = "ready pulse from the aborted build";
      bench.tick();
    }
    CodeSet second = small_set(rng);
    ExpectedSet x = expect(second);
    bench.send_lengths(second, rng);
    int error = 0;
    if (why.empty() && bench.wait_ready(error) < 0) why = "no ready after abort";
    if (why.empty()) {
      bench.tick();
      int checked;
      bench.sweep(lit, dist, longs);
      why = check_set(x, lit, dist, longs, checked);
    }
    result(why.empty(), "abort in mid-build, then a new build", why);
  }

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
