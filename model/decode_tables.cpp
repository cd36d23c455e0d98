#include "decode_tables.h"

#include <algorithm>
#include <cstdio>
#include <stdexcept>

namespace hi {

const uint16_t kLengthBase[29] = {3,  4,  5,  6,  7,  8,  9,  10, 11,  13,  15,  17,  19,  23, 27,
                                  31, 35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258};
const uint8_t kLengthExtra[29] = {0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2,
                                  2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0};
const uint16_t kDistBase[30] = {1,    2,    3,    4,    5,    7,     9,     13,    17,  25,
                                33,   49,   65,   97,   129,  193,   257,   385,   513, 769,
                                1025, 1537, 2049, 3073, 4097, 6145, 8193, 12289, 16385, 24577};
const uint8_t kDistExtra[30] = {0, 0, 0, 0, 1, 1, 2, 2,  3,  3,  4,  4,  5,  5,  6,
                                6, 7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13};

namespace {

uint32_t reverse_bits(uint32_t value, int width) {
  uint32_t result = 0;
  for (int i = 0; i < width; i++) {
    result = (result << 1) | (value & 1);
    value >>= 1;
  }
  return result;
}

// Canonical prefix code, indexed by the next max_length stream bits
struct PrefixCode {
  int max_length = 0;
  std::vector<uint16_t> symbol;
  std::vector<uint8_t> length;
  std::vector<uint32_t> reversed;  // per symbol, first stream bit in bit 0
  std::vector<uint8_t> symbol_length;

  // Bits above `known` must be zero. True when a whole code lies within `known`.
  bool match(uint32_t bits, int known, int& sym, int& len) const {
    if (max_length == 0) return false;
    uint32_t index = bits & ((1u << max_length) - 1);
    len = length[index];
    sym = symbol[index];
    return len != 0 && len <= known;
  }
};

PrefixCode make_code(const uint8_t* lengths, int count) {
  PrefixCode code;
  int per_length[16] = {};
  for (int s = 0; s < count; s++) {
    if (lengths[s]) per_length[lengths[s]]++;
    code.max_length = std::max<int>(code.max_length, lengths[s]);
  }
  code.reversed.assign(count, 0);
  code.symbol_length.assign(lengths, lengths + count);
  if (code.max_length == 0) return code;

  uint32_t next[16] = {};
  uint32_t value = 0;
  for (int l = 1; l <= 15; l++) {
    next[l] = value;
    value = (value + per_length[l]) << 1;
  }

  code.symbol.assign(1u << code.max_length, 0);
  code.length.assign(1u << code.max_length, 0);
  for (int s = 0; s < count; s++) {
    int l = lengths[s];
    if (!l) continue;
    uint32_t r = reverse_bits(next[l]++, l);
    code.reversed[s] = r;
    for (uint32_t fill = r; fill < (1u << code.max_length); fill += 1u << l) {
      code.symbol[fill] = s;
      code.length[fill] = l;
    }
  }
  return code;
}

uint64_t make_lit(int total, const int* literals, int count) {
  uint64_t e = total | (uint64_t(kLit) << 5) | (uint64_t(count) << 8);
  for (int i = 0; i < count; i++) e |= uint64_t(literals[i]) << (10 + 8 * i);
  return e;
}

uint64_t make_len(int symbol, int code_length) {
  int index = symbol - 257;
  int extra = kLengthExtra[index];
  return (code_length + extra) | (uint64_t(kLen) << 5) | (uint64_t(kLengthBase[index]) << 8) |
         (uint64_t(extra) << 17) | (uint64_t(code_length) << 21);
}

uint64_t make_pair(int length, int dsym, int doff) {
  int total = doff + kDistExtra[dsym];
  return total | (uint64_t(kPair) << 5) | (uint64_t(length) << 8) | (uint64_t(dsym) << 17) |
         (uint64_t(doff) << 22);
}

uint64_t make_simple(int kind, int total) { return total | (uint64_t(kind) << 5); }

uint64_t make_sub(int base, int width) {
  return (uint64_t(kSub) << 5) | (uint64_t(base) << 8) | (uint64_t(width) << 18);
}

uint64_t make_dist(int dsym, int code_length) {
  int extra = kDistExtra[dsym];
  return (code_length + extra) | (uint64_t(kDist) << 5) | (uint64_t(extra) << 8) |
         (uint64_t(code_length) << 12) | (uint64_t(kDistBase[dsym] - 1) << 16);
}

// Entry of a code that ends within the root, first code at the bottom of `bits`
uint64_t litlen_root_entry(const PrefixCode& litlen, const PrefixCode& dist, uint32_t bits,
                           int symbol, int length, const TableFormat& format) {
  int root = format.litlen_index_bits;
  if (symbol < 256) {
    int literals[3] = {symbol};
    int count = 1;
    int used = length;
    while (count < format.max_literals) {
      int next, next_length;
      if (!litlen.match(bits >> used, root - used, next, next_length) || next >= 256) break;
      literals[count++] = next;
      used += next_length;
    }
    return make_lit(used, literals, count);
  }
  if (symbol == 256) return make_simple(kEob, length);
  if (symbol > 285) return make_simple(kErr, length);

  int extra = kLengthExtra[symbol - 257];
  int dist_start = length + extra;
  if (format.pair_entries && dist_start <= root) {
    int dsym, dlen;
    if (dist.match(bits >> dist_start, root - dist_start, dsym, dlen) && dsym <= 29) {
      int value = kLengthBase[symbol - 257] + ((bits >> length) & ((1u << extra) - 1));
      return make_pair(value, dsym, dist_start + dlen);
    }
  }
  return make_len(symbol, length);
}

uint64_t litlen_long_entry(int symbol, int length) {
  if (symbol < 256) return make_lit(length, &symbol, 1);
  if (symbol == 256) return make_simple(kEob, length);
  if (symbol > 285) return make_simple(kErr, length);
  return make_len(symbol, length);
}

uint64_t dist_entry(int dsym, int length) {
  if (dsym > 29) return make_simple(kErr, length);
  return make_dist(dsym, length);
}

// Root prefixes that carry longer codes, in canonical code order, with their widths
std::vector<std::pair<uint32_t, int>> long_prefixes(const PrefixCode& code, int root) {
  std::vector<int> width(1u << root, 0);
  for (size_t s = 0; s < code.symbol_length.size(); s++) {
    int l = code.symbol_length[s];
    if (l <= root) continue;
    uint32_t prefix = code.reversed[s] & ((1u << root) - 1);
    width[prefix] = std::max(width[prefix], l - root);
  }
  std::vector<std::pair<uint32_t, int>> prefixes;
  for (uint32_t p = 0; p < width.size(); p++)
    if (width[p]) prefixes.push_back({p, width[p]});
  std::sort(prefixes.begin(), prefixes.end(), [root](const auto& a, const auto& b) {
    return reverse_bits(a.first, root) < reverse_bits(b.first, root);
  });
  return prefixes;
}

// An unused pattern exists only in the codes that inflate accepts incomplete,
// a single 1-bit code or none at all, so its ERR entry consumes one bit.
constexpr int kUnusedPatternBits = 1;

}  // namespace

TableSet build_table_set(const uint8_t* lengths, int litlen_codes, int dist_codes, bool fixed,
                         const TableFormat& format) {
  TableSet set;
  set.format = format;
  set.fixed = fixed;
  set.litlen_codes = litlen_codes;
  set.dist_codes = dist_codes;
  set.lengths.assign(lengths, lengths + litlen_codes + dist_codes);

  PrefixCode litlen = make_code(lengths, litlen_codes);
  PrefixCode dist = make_code(lengths + litlen_codes, dist_codes);
  int root = format.litlen_index_bits;
  int droot = format.dist_index_bits;
  set.litlen.assign(1u << root, 0);
  set.dist.assign(1u << droot, 0);
  set.longcode.assign(format.long_entries, 0);

  // LONG TABLE LAYOUT
  int next_long = 0;
  std::vector<int> litlen_base(1u << root, -1);
  auto litlen_long = long_prefixes(litlen, root);
  for (auto& [prefix, width] : litlen_long) {
    litlen_base[prefix] = next_long;
    next_long += 1 << width;
  }
  set.long_litlen_used = next_long;
  next_long = format.dist_long_base;
  std::vector<int> dist_base(1u << droot, -1);
  auto dist_long = long_prefixes(dist, droot);
  for (auto& [prefix, width] : dist_long) {
    dist_base[prefix] = next_long;
    next_long += 1 << width;
  }
  set.long_dist_used = next_long - format.dist_long_base;
  if (set.long_litlen_used > format.dist_long_base || next_long > format.long_entries)
    throw std::runtime_error("long-code table overflow: " + std::to_string(set.long_litlen_used) +
                             " lit/len and " + std::to_string(set.long_dist_used) +
                             " distance entries");

  // LIT/LEN ROOT
  std::vector<int> litlen_width(1u << root, 0);
  for (auto& [prefix, width] : litlen_long) litlen_width[prefix] = width;
  for (uint32_t i = 0; i < set.litlen.size(); i++) {
    int symbol, length;
    if (litlen.match(i, root, symbol, length))
      set.litlen[i] = litlen_root_entry(litlen, dist, i, symbol, length, format);
    else if (litlen_base[i] >= 0)
      set.litlen[i] = make_sub(litlen_base[i], litlen_width[i]);
    else
      set.litlen[i] = make_simple(kErr, kUnusedPatternBits);
  }

  // DISTANCE ROOT
  std::vector<int> dist_width(1u << droot, 0);
  for (auto& [prefix, width] : dist_long) dist_width[prefix] = width;
  for (uint32_t i = 0; i < set.dist.size(); i++) {
    int dsym, length;
    if (dist.match(i, droot, dsym, length))
      set.dist[i] = dist_entry(dsym, length);
    else if (dist_base[i] >= 0)
      set.dist[i] = make_sub(dist_base[i], dist_width[i]);
    else
      set.dist[i] = make_simple(kErr, kUnusedPatternBits);
  }

  // SUB-TABLES
  for (auto& [prefix, width] : litlen_long) {
    for (uint32_t k = 0; k < (1u << width); k++) {
      int symbol, length;
      if (!litlen.match(prefix | (k << root), root + width, symbol, length))
        throw std::logic_error("lit/len sub-table hole");
      set.longcode[litlen_base[prefix] + k] = litlen_long_entry(symbol, length);
    }
  }
  for (auto& [prefix, width] : dist_long) {
    for (uint32_t k = 0; k < (1u << width); k++) {
      int dsym, length;
      if (!dist.match(prefix | (k << droot), droot + width, dsym, length))
        throw std::logic_error("distance sub-table hole");
      set.longcode[dist_base[prefix] + k] = dist_entry(dsym, length);
    }
  }
  return set;
}

// Canonical codes fill the code space in order of length, so the codes
// beyond the root share its last prefixes, and a prefix's sub-table is as
// wide as the code that ends it. The search goes one length at a time over
// the nodes still open and the codes used so far. Once a length is past the
// root, the prefixes whose last code has that length are those closed by it.
int long_entries_bound(int symbols, int root_bits) {
  constexpr int kMaxLength = 15;
  constexpr int kNone = -1;
  int open_limit = symbols;
  auto at = [&](int depth, int open, int used) {
    return (size_t(depth) * (open_limit + 1) + open) * (symbols + 1) + used;
  };
  std::vector<int> best(size_t(kMaxLength + 1) * (open_limit + 1) * (symbols + 1), kNone);
  auto closed = [](int open, int width) { return (open + (1 << width) - 1) >> width; };
  for (int used = 0; used <= symbols; used++) best[at(kMaxLength, 0, used)] = 0;
  for (int depth = kMaxLength - 1; depth >= 0; depth--)
    for (int open = 0; open <= open_limit; open++)
      for (int used = 0; used + open <= symbols; used++) {
        if (open == 0) {
          best[at(depth, 0, used)] = 0;
          continue;
        }
        int result = kNone;
        for (int codes = 0; codes <= 2 * open && used + codes <= symbols; codes++) {
          int next_open = 2 * open - codes;
          if (next_open > open_limit) continue;
          int rest = best[at(depth + 1, next_open, used + codes)];
          if (rest == kNone) continue;
          int width = depth + 1 - root_bits;
          int gained = width > 0 ? (1 << width) * (closed(open, width - 1) - closed(next_open, width)) : 0;
          result = std::max(result, rest + gained);
        }
        best[at(depth, open, used)] = result;
      }
  return best[at(0, 1, 0)];
}

void dump_table_set(std::ostream& out, const TableSet& set, int index) {
  char line[64];
  out << "set " << index << (set.fixed ? " fixed" : " dynamic") << " litlen " << set.litlen_codes
      << " dist " << set.dist_codes << " long " << set.long_litlen_used << " "
      << set.long_dist_used << " from " << set.format.dist_long_base << "\n";
  out << "lengths";
  for (uint8_t l : set.lengths) out << " " << int(l);
  out << "\n";
  auto table = [&](char letter, const std::vector<uint64_t>& entries) {
    for (size_t a = 0; a < entries.size(); a++) {
      std::snprintf(line, sizeof line, "%c %03zx %09llx\n", letter, a,
                    static_cast<unsigned long long>(entries[a]));
      out << line;
    }
  };
  table('L', set.litlen);
  table('D', set.dist);
  table('X', set.longcode);
}

std::string describe_entry(uint64_t e, bool distance_table) {
  char text[96];
  int kind = entry_kind(e);
  if (kind == kSub) {
    std::snprintf(text, sizeof text, "SUB base %d width %d", sub_base(e), sub_width(e));
  } else if (kind == kErr) {
    std::snprintf(text, sizeof text, "ERR total %d", entry_total(e));
  } else if (distance_table) {
    std::snprintf(text, sizeof text, "DIST base %d extra %d code %d total %d",
                  dist_base_minus_one(e) + 1, dist_extra(e), dist_code(e), entry_total(e));
  } else if (kind == kLit) {
    int n = std::snprintf(text, sizeof text, "LIT total %d", entry_total(e));
    for (int i = 0; i < lit_count(e); i++)
      n += std::snprintf(text + n, sizeof text - n, " %02x", lit_byte(e, i));
  } else if (kind == kLen) {
    std::snprintf(text, sizeof text, "LEN base %d extra %d code %d total %d", len_base(e),
                  len_extra(e), len_code(e), entry_total(e));
  } else if (kind == kPair) {
    std::snprintf(text, sizeof text, "PAIR length %d dsym %d doff %d total %d", pair_length(e),
                  pair_dsym(e), pair_doff(e), entry_total(e));
  } else if (kind == kEob) {
    std::snprintf(text, sizeof text, "EOB total %d", entry_total(e));
  } else {
    std::snprintf(text, sizeof text, "kind %d", kind);
  }
  return text;
}

}  // namespace hi
