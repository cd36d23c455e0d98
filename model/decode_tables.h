#pragma once

#include <cstdint>
#include <ostream>
#include <string>
#include <vector>

namespace hi {

struct TableFormat {
  int litlen_index_bits = 9;
  int dist_index_bits = 9;
  int long_entries = 512;
  int dist_long_base = 432;  // distance sub-tables from here, lit/len ones from 0
  int max_literals = 3;
  bool pair_entries = true;
};

// ENTRY KINDS
enum EntryKind : int { kLit = 0, kLen = 1, kPair = 2, kEob = 3, kSub = 4, kErr = 5, kDist = 0 };

// ENTRY FIELDS
inline int entry_total(uint64_t e) { return e & 31; }
inline int entry_kind(uint64_t e) { return (e >> 5) & 7; }
inline int lit_count(uint64_t e) { return (e >> 8) & 3; }
inline int lit_byte(uint64_t e, int i) { return (e >> (10 + 8 * i)) & 0xff; }
inline int len_base(uint64_t e) { return (e >> 8) & 0x1ff; }
inline int len_extra(uint64_t e) { return (e >> 17) & 15; }
inline int len_code(uint64_t e) { return (e >> 21) & 31; }
inline int pair_length(uint64_t e) { return (e >> 8) & 0x1ff; }
inline int pair_dsym(uint64_t e) { return (e >> 17) & 31; }
inline int pair_doff(uint64_t e) { return (e >> 22) & 31; }
inline int sub_base(uint64_t e) { return (e >> 8) & 0x3ff; }
inline int sub_width(uint64_t e) { return (e >> 18) & 15; }
inline int dist_extra(uint64_t e) { return (e >> 8) & 15; }
inline int dist_code(uint64_t e) { return (e >> 12) & 15; }
inline int dist_base_minus_one(uint64_t e) { return (e >> 16) & 0x7fff; }

// RFC 1951 CONSTANTS
extern const uint16_t kLengthBase[29];
extern const uint8_t kLengthExtra[29];
extern const uint16_t kDistBase[30];
extern const uint8_t kDistExtra[30];

struct TableSet {
  TableFormat format;
  bool fixed = false;
  int litlen_codes = 0;
  int dist_codes = 0;
  std::vector<uint8_t> lengths;    // lit/len lengths, then distance lengths
  std::vector<uint64_t> litlen;    // 2^litlen_index_bits entries
  std::vector<uint64_t> dist;      // 2^dist_index_bits entries
  std::vector<uint64_t> longcode;  // lit/len sub-tables from 0, distance ones from dist_long_base
  int long_litlen_used = 0;
  int long_dist_used = 0;
};

// Builds a table set from code lengths that have passed the checks of the
// dynamic header. Throws std::runtime_error if a long-table region overflows.
TableSet build_table_set(const uint8_t* lengths, int litlen_codes, int dist_codes, bool fixed,
                         const TableFormat& format);

// Most sub-table entries that any complete code of up to `symbols` codes,
// at most 15 bits long, needs beyond a root of `root_bits`
int long_entries_bound(int symbols, int root_bits);

// One line a set, then one line an entry: table letter, address, 36-bit entry in hex
void dump_table_set(std::ostream& out, const TableSet& set, int index);

std::string describe_entry(uint64_t entry, bool distance_table);

}  // namespace hi
