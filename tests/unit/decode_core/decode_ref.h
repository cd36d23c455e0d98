#pragma once

#include <zlib.h>

#include <algorithm>
#include <cstdint>
#include <cstring>
#include <fstream>
#include <iterator>
#include <map>
#include <sstream>
#include <string>
#include <vector>

namespace decode_ref {

// ERROR CODES
enum {
  kOk = 0, kBadBlockType = 1, kBadStoredLen = 2, kTooManySymbols = 3, kBadClSet = 4,
  kBadRepeat = 5, kBadLitLenSet = 6, kBadDistSet = 7, kMissingEob = 8, kBadLitLenCode = 9,
  kBadDistCode = 10, kDistTooFar = 11, kTruncated = 20
};

inline const char* error_name(int code) {
  static const std::map<int, const char*> names = {
      {0, "OK"}, {1, "BAD_BLOCK_TYPE"}, {2, "BAD_STORED_LEN"}, {3, "TOO_MANY_SYMBOLS"},
      {4, "BAD_CL_SET"}, {5, "BAD_REPEAT"}, {6, "BAD_LITLEN_SET"}, {7, "BAD_DIST_SET"},
      {8, "MISSING_EOB"}, {9, "BAD_LITLEN_CODE"}, {10, "BAD_DIST_CODE"}, {11, "DIST_TOO_FAR"},
      {20, "TRUNCATED"}};
  auto found = names.find(code);
  return found == names.end() ? "UNKNOWN" : found->second;
}

inline int error_from_name(const std::string& name) {
  for (int code : {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 20})
    if (name == error_name(code)) return code;
  return -1;
}

// RFC 1951 TABLES
static const uint16_t kLengthBase[29] = {3,  4,  5,  6,  7,  8,  9,  10, 11,  13,  15,  17,  19,  23, 27,
                                         31, 35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258};
static const uint8_t kLengthExtra[29] = {0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2,
                                         2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0};
static const uint16_t kDistBase[30] = {1,    2,    3,    4,    5,    7,     9,     13,    17,  25,
                                       33,   49,   65,   97,   129,  193,   257,   385,   513, 769,
                                       1025, 1537, 2049, 3073, 4097, 6145, 8193, 12289, 16385, 24577};
static const uint8_t kDistExtra[30] = {0, 0, 0, 0, 1, 1, 2, 2,  3,  3,  4,  4,  5,  5,  6,
                                       6, 7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13};
static const int kClOrder[19] = {16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15};

constexpr int kIndexBits = 9;
constexpr size_t kWindowBytes = 32768;

// FILES
inline bool read_file(const std::string& path, std::vector<uint8_t>& data) {
  std::ifstream in(path, std::ios::binary);
  if (!in) return false;
  data.assign(std::istreambuf_iterator<char>(in), std::istreambuf_iterator<char>());
  return true;
}

struct CaseStream {
  std::string name, group, file, intended, note;
  std::map<std::string, long> marks;
  std::vector<uint8_t> data;
};

// Every row must parse and every file must load, or the manifest is rejected.
inline bool read_manifest(const std::string& path, std::vector<CaseStream>& streams, std::string& problem) {
  std::ifstream in(path);
  if (!in) {
    problem = "cannot open " + path;
    return false;
  }
  std::string dir = path.substr(0, path.find_last_of('/') + 1);
  std::string line;
  if (!std::getline(in, line) || line != "name\tcase\tfile\tintended\tmarks\tnote") {
    problem = "manifest header missing in " + path;
    return false;
  }
  while (std::getline(in, line)) {
    if (line.empty()) continue;
    std::vector<std::string> cols;
    std::stringstream split(line);
    std::string col;
    while (std::getline(split, col, '\t')) cols.push_back(col);
    if (cols.size() != 6) {
      problem = "unparsed manifest line: " + line;
      return false;
    }
    CaseStream s;
    s.name = cols[0];
    s.group = cols[1];
    s.file = cols[2];
    s.intended = cols[3];
    s.note = cols[5];
    if (error_from_name(s.intended) < 0) {
      problem = "unknown verdict " + s.intended + " for " + s.name;
      return false;
    }
    if (cols[4] != "-") {
      std::stringstream marks(cols[4]);
      std::string mark;
      while (marks >> mark) {
        size_t eq = mark.find('=');
        if (eq == std::string::npos) {
          problem = "unparsed mark " + mark + " for " + s.name;
          return false;
        }
        s.marks[mark.substr(0, eq)] = std::stol(mark.substr(eq + 1));
      }
    }
    if (!read_file(dir + s.file, s.data) || s.data.empty()) {
      problem = "cannot read " + dir + s.file;
      return false;
    }
    streams.push_back(std::move(s));
  }
  if (streams.empty()) {
    problem = "no streams in " + path;
    return false;
  }
  return true;
}

// ZLIB VERDICT
struct ZlibResult {
  std::vector<uint8_t> output;
  int verdict = kOk;  // kTruncated when the input ends first
};

inline int zlib_message_code(const char* msg) {
  static const std::pair<const char*, int> table[] = {
      {"invalid block type", 1}, {"invalid stored block lengths", 2},
      {"too many length or distance symbols", 3}, {"invalid code lengths set", 4},
      {"invalid bit length repeat", 5}, {"invalid literal/lengths set", 6},
      {"invalid distances set", 7}, {"invalid code -- missing end-of-block", 8},
      {"invalid literal/length code", 9}, {"invalid distance code", 10},
      {"invalid distance too far back", 11}};
  for (auto& [text, code] : table)
    if (msg && std::strcmp(msg, text) == 0) return code;
  return -1;
}

inline ZlibResult zlib_raw(const uint8_t* data, size_t size) {
  ZlibResult r;
  z_stream z{};
  inflateInit2(&z, -15);
  z.next_in = const_cast<uint8_t*>(data);
  z.avail_in = static_cast<uInt>(size);
  std::vector<uint8_t> chunk(65536);
  int status;
  do {
    z.next_out = chunk.data();
    z.avail_out = static_cast<uInt>(chunk.size());
    status = inflate(&z, Z_NO_FLUSH);
    r.output.insert(r.output.end(), chunk.data(), chunk.data() + (chunk.size() - z.avail_out));
  } while (status == Z_OK && (z.avail_in > 0 || z.avail_out == 0));
  if (status == Z_STREAM_END) r.verdict = kOk;
  else if (status == Z_DATA_ERROR) r.verdict = zlib_message_code(z.msg);
  else r.verdict = kTruncated;
  inflateEnd(&z);
  return r;
}

// REFERENCE DECODE
// The stream decoded lookup by lookup as the specification's Decode tables
// and Engine timing define the entries, without building any table: each
// entry is found by decoding the codes bit by bit from its first bit, with
// bits past the end of the input read as zero. The whole input is the
// stream's last job, so an entry at the end needs only its own bits.
enum StepKind { kBlockHeader, kClLengths, kClSymbol, kStoredHeader, kStoredData, kLookup };
enum EntryKind { kLit, kLen, kPair, kEob, kSub, kErr, kDist };

inline const char* entry_name(int kind) {
  static const char* names[] = {"LIT", "LEN", "PAIR", "EOB", "SUB", "ERR", "DIST"};
  return kind >= 0 && kind <= kDist ? names[kind] : "?";
}

struct Step {
  int step = kLookup;
  size_t start = 0, end = 0;  // bits, end exclusive
  int kind = kLit;
  bool distance = false;      // read from the distance table
  bool long_entry = false;    // reached through a SUB
  int count = 0;              // literals of a LIT
  int code_bits = 0;          // bits of the code alone, LEN and DIST
  int total = 0;
  int token = -1;             // token pushed at its commit
  int block = -1;

  // LIT, LEN and root SUB entries wait for the whole index before the
  // stream's last job.
  bool needs_index() const {
    return step == kLookup && !long_entry && !distance && (kind == kLit || kind == kLen || kind == kSub);
  }
};

struct RefToken {
  int kind = 0;                // 0 LITS, 1 MATCH, 2 END
  std::vector<uint8_t> bytes;  // LITS
  int length = 0, distance = 0;
  bool stored = false;         // a stored block's bytes, whatever the token sizes
  int step = -1;
};

struct RefBlock {
  int type = 0;
  bool final = false;
  size_t header_bit = 0, data_bit = 0, end_bit = 0;
  int litlen_codes = 0, dist_codes = 0;
};

struct Reference {
  std::vector<Step> steps;
  std::vector<RefToken> tokens;
  std::vector<RefBlock> blocks;
  std::vector<uint8_t> output;
  int verdict = kOk;
  size_t end_bit = 0;  // OK: the bit after the final block. Error: after the faulty field.
  RefToken too_far;    // the match of a DIST_TOO_FAR
};

class Code {
 public:
  int count[16] = {};
  std::vector<int> symbols;

  void build(const uint8_t* lengths, int n) {
    std::memset(count, 0, sizeof count);
    for (int s = 0; s < n; s++) count[lengths[s]]++;
    count[0] = 0;
    int offset[16] = {};
    for (int l = 2; l < 16; l++) offset[l] = offset[l - 1] + count[l - 1];
    symbols.assign(n, 0);
    for (int s = 0; s < n; s++)
      if (lengths[s]) symbols[offset[lengths[s]]++] = s;
  }

  // The code that starts at `bit`, if one ends within `limit` bits
  template <class Bits>
  bool decode(const Bits& bits, size_t bit, int limit, int& symbol, int& length) const {
    int code = 0, first = 0, index = 0;
    for (int len = 1; len <= std::min(limit, 15); len++) {
      code |= bits(bit + len - 1);
      if (code - count[len] < first) {
        symbol = symbols[index + (code - first)];
        length = len;
        return true;
      }
      index += count[len];
      first = (first + count[len]) << 1;
      code <<= 1;
    }
    return false;
  }
};

// Complete, a single one-bit code where `single` is allowed, or empty where
// `empty` is allowed
inline bool set_valid(const uint8_t* lengths, int n, bool single, bool empty) {
  int per_length[16] = {};
  int longest = 0;
  for (int s = 0; s < n; s++) {
    per_length[lengths[s]]++;
    longest = std::max<int>(longest, lengths[s]);
  }
  if (longest == 0) return empty;
  int left = 1;
  for (int l = 1; l <= 15; l++) {
    left = (left << 1) - per_length[l];
    if (left < 0) return false;
  }
  return left == 0 || (single && longest == 1);
}

class ReferenceDecoder {
 public:
  Reference run(const uint8_t* data, size_t size) {
    data_ = data;
    size_ = size;
    r_ = Reference();
    bit_ = 0;
    try {
      decode();
    } catch (int verdict) {
      r_.verdict = verdict;
    }
    return r_;
  }

  int operator()(size_t bit) const { return bit < 8 * size_ ? (data_[bit >> 3] >> (bit & 7)) & 1 : 0; }

 private:
  const uint8_t* data_ = nullptr;
  size_t size_ = 0;
  size_t bit_ = 0;
  Reference r_;

  uint32_t bits(size_t at, int n) const {
    uint32_t v = 0;
    for (int i = 0; i < n; i++) v |= uint32_t((*this)(at + i)) << i;
    return v;
  }

  // A step commits only with its bits in; the decoder then stops starved.
  Step& add(Step s) {
    if (s.end > 8 * size_) throw int(kTruncated);
    s.block = int(r_.blocks.size()) - 1;
    r_.steps.push_back(s);
    return r_.steps.back();
  }

  void fail(int code, size_t end) {
    r_.end_bit = end;
    throw code;
  }

  void push_literals(Step& s, const std::vector<uint8_t>& bytes, bool stored) {
    RefToken t;
    t.bytes = bytes;
    t.stored = stored;
    t.step = int(r_.steps.size()) - 1;
    s.token = int(r_.tokens.size());
    r_.tokens.push_back(t);
    r_.output.insert(r_.output.end(), bytes.begin(), bytes.end());
  }

  void push_match(Step& s, int length, int distance) {
    RefToken t;
    t.kind = 1;
    t.length = length;
    t.distance = distance;
    t.step = int(r_.steps.size()) - 1;
    if (size_t(distance) > std::min(r_.output.size(), kWindowBytes)) {
      r_.too_far = t;
      fail(kDistTooFar, s.end);
    }
    s.token = int(r_.tokens.size());
    r_.tokens.push_back(t);
    for (int i = 0; i < length; i++) r_.output.push_back(r_.output[r_.output.size() - distance]);
  }

  void decode() {
    bool final = false;
    while (!final) {
      RefBlock block;
      block.header_bit = bit_;
      if (bit_ + 3 > 8 * size_) throw int(kTruncated);
      final = bits(bit_, 1);
      block.final = final;
      block.type = bits(bit_ + 1, 2);
      r_.blocks.push_back(block);
      RefBlock& b = r_.blocks.back();
      if (b.type == 3) {
        add({kBlockHeader, bit_, bit_ + 3});
        fail(kBadBlockType, bit_ + 3);
      }
      if (b.type == 0) {
        stored_block(b);
      } else {
        std::vector<uint8_t> lengths;
        if (b.type == 1) {
          add({kBlockHeader, bit_, bit_ + 3});
          bit_ += 3;
          b.litlen_codes = 288;
          b.dist_codes = 32;
          for (int s = 0; s < 288; s++) lengths.push_back(s < 144 ? 8 : s < 256 ? 9 : s < 280 ? 7 : 8);
          lengths.insert(lengths.end(), 32, 5);
        } else {
          dynamic_header(b, lengths);
        }
        b.data_bit = bit_;
        Code litlen, dist;
        litlen.build(lengths.data(), b.litlen_codes);
        dist.build(lengths.data() + b.litlen_codes, b.dist_codes);
        symbols(litlen, dist);
      }
      r_.blocks.back().end_bit = bit_;
    }
    RefToken end;
    end.kind = 2;
    end.step = int(r_.steps.size()) - 1;
    r_.tokens.push_back(end);
    r_.end_bit = bit_;
    r_.verdict = kOk;
  }

  void stored_block(RefBlock& b) {
    size_t aligned = (bit_ + 3 + 7) & ~size_t(7);
    add({kBlockHeader, bit_, bit_ + 3});
    add({kStoredHeader, bit_ + 3, aligned + 32});
    uint32_t length = bits(aligned, 16), inverse = bits(aligned + 16, 16);
    bit_ = aligned + 32;
    if (length != (~inverse & 0xffff)) fail(kBadStoredLen, bit_);
    b.data_bit = bit_;
    // Stored bytes pass as they arrive, so a cut input still gives the
    // bytes that are in.
    size_t room = (8 * size_ - bit_) / 8;
    size_t take = std::min<size_t>(length, room);
    if (take) {
      std::vector<uint8_t> bytes;
      for (size_t i = 0; i < take; i++) bytes.push_back(uint8_t(bits(bit_ + 8 * i, 8)));
      Step& s = add({kStoredData, bit_, bit_ + 8 * take});
      push_literals(s, bytes, true);
    }
    if (take < length) throw int(kTruncated);
    bit_ += 8 * size_t(length);
  }

  void dynamic_header(RefBlock& b, std::vector<uint8_t>& lengths) {
    add({kBlockHeader, bit_, bit_ + 17});
    b.litlen_codes = 257 + bits(bit_ + 3, 5);
    b.dist_codes = 1 + bits(bit_ + 8, 5);
    int cl_codes = 4 + bits(bit_ + 13, 4);
    bit_ += 17;
    if (b.litlen_codes > 286 || b.dist_codes > 30) fail(kTooManySymbols, bit_);

    add({kClLengths, bit_, bit_ + 3 * cl_codes});
    uint8_t cl[19] = {};
    for (int i = 0; i < cl_codes; i++) cl[kClOrder[i]] = uint8_t(bits(bit_ + 3 * i, 3));
    bit_ += 3 * cl_codes;
    // zlib takes an all-zero code length code and reads every length as
    // 0 from one bit.
    bool empty = std::all_of(cl, cl + 19, [](uint8_t l) { return l == 0; });
    if (!empty && !set_valid(cl, 19, false, false)) fail(kBadClSet, bit_);
    Code clcode;
    clcode.build(cl, 19);

    int total = b.litlen_codes + b.dist_codes;
    while (int(lengths.size()) < total) {
      int symbol = 0, length = 1;
      if (!empty && !clcode.decode(*this, bit_, 7, symbol, length)) throw int(kTruncated);
      int extra = symbol == 16 ? 2 : symbol == 17 ? 3 : symbol == 18 ? 7 : 0;
      add({kClSymbol, bit_, bit_ + length + extra});
      uint32_t value = bits(bit_ + length, extra);
      bit_ += length + extra;
      if (symbol < 16) {
        lengths.push_back(uint8_t(symbol));
        continue;
      }
      if (symbol == 16 && lengths.empty()) fail(kBadRepeat, bit_);
      uint8_t repeat = symbol == 16 ? lengths.back() : 0;
      int count = symbol == 16 ? 3 + int(value) : symbol == 17 ? 3 + int(value) : 11 + int(value);
      if (int(lengths.size()) + count > total) fail(kBadRepeat, bit_);
      lengths.insert(lengths.end(), count, repeat);
    }
    if (lengths[256] == 0) fail(kMissingEob, bit_);
    if (!set_valid(lengths.data(), b.litlen_codes, true, false)) fail(kBadLitLenSet, bit_);
    if (!set_valid(lengths.data() + b.litlen_codes, b.dist_codes, true, true)) fail(kBadDistSet, bit_);
  }

  // One entry of the lit/len table at `at`, as the builder makes it
  Step litlen_entry(const Code& litlen, const Code& dist, size_t at, bool& sub) {
    Step s;
    s.start = at;
    int symbol, length;
    sub = false;
    if (!litlen.decode(*this, at, 15, symbol, length)) {
      s.kind = kErr;
      s.total = 1;
    } else if (length > kIndexBits) {
      sub = true;
      s.long_entry = true;
      s.kind = symbol < 256 ? kLit : symbol == 256 ? kEob : symbol > 285 ? kErr : kLen;
      s.count = s.kind == kLit;
      s.code_bits = length;
      s.total = length + (s.kind == kLen ? kLengthExtra[symbol - 257] : 0);
    } else if (symbol < 256) {
      s.kind = kLit;
      s.count = 1;
      int used = length;
      while (s.count < 3) {
        int next, next_length;
        if (!litlen.decode(*this, at + used, kIndexBits - used, next, next_length) || next >= 256) break;
        s.count++;
        used += next_length;
      }
      s.total = used;
    } else if (symbol == 256) {
      s.kind = kEob;
      s.total = length;
    } else if (symbol > 285) {
      s.kind = kErr;
      s.total = length;
    } else {
      int extra = kLengthExtra[symbol - 257];
      s.kind = kLen;
      s.code_bits = length;
      s.total = length + extra;
      int dsym, dlength;
      if (length + extra <= kIndexBits &&
          dist.decode(*this, at + length + extra, kIndexBits - length - extra, dsym, dlength) && dsym <= 29) {
        s.kind = kPair;
        s.total = length + extra + dlength + kDistExtra[dsym];
      }
    }
    s.end = at + s.total;
    return s;
  }

  Step dist_entry(const Code& dist, size_t at, bool& sub) {
    Step s;
    s.start = at;
    s.distance = true;
    int dsym, length;
    sub = false;
    if (!dist.decode(*this, at, 15, dsym, length)) {
      s.kind = kErr;
      s.total = 1;
    } else if (dsym > 29) {
      s.kind = kErr;
      s.total = length;
    } else {
      s.kind = kDist;
      s.code_bits = length;
      s.total = length + kDistExtra[dsym];
      sub = length > kIndexBits;
      s.long_entry = sub;
    }
    s.end = at + s.total;
    return s;
  }

  void add_sub(size_t at, bool distance) {
    Step s;
    s.start = s.end = at;
    s.kind = kSub;
    s.distance = distance;
    add(s);
  }

  void symbols(const Code& litlen, const Code& dist) {
    for (;;) {
      size_t at = bit_;
      bool sub;
      Step e = litlen_entry(litlen, dist, at, sub);
      if (sub) add_sub(at, false);
      Step& s = add(e);
      bit_ = s.end;

      // symbol values again, now that the entry has committed
      int symbol, length;
      litlen.decode(*this, at, 15, symbol, length);
      if (s.kind == kErr) fail(kBadLitLenCode, s.end);
      if (s.kind == kEob) return;
      if (s.kind == kLit) {
        std::vector<uint8_t> bytes;
        size_t p = at;
        for (int i = 0; i < s.count; i++) {
          litlen.decode(*this, p, 15, symbol, length);
          bytes.push_back(uint8_t(symbol));
          p += length;
        }
        push_literals(s, bytes, false);
        continue;
      }
      int index = symbol - 257;
      int match_length = kLengthBase[index] + int(bits(at + length, kLengthExtra[index]));
      size_t dat = at + length + kLengthExtra[index];
      if (s.kind == kPair) {
        int dsym, dlength;
        dist.decode(*this, dat, 15, dsym, dlength);
        push_match(s, match_length, kDistBase[dsym] + int(bits(dat + dlength, kDistExtra[dsym])));
        continue;
      }
      Step d = dist_entry(dist, dat, sub);
      if (sub) add_sub(dat, true);
      Step& ds = add(d);
      bit_ = ds.end;
      if (ds.kind == kErr) fail(kBadDistCode, ds.end);
      int dsym, dlength;
      dist.decode(*this, dat, 15, dsym, dlength);
      push_match(ds, match_length, kDistBase[dsym] + int(bits(dat + dlength, kDistExtra[dsym])));
    }
  }
};

inline Reference reference_decode(const std::vector<uint8_t>& data, size_t size) {
  return ReferenceDecoder().run(data.data(), std::min(size, data.size()));
}

// Output bytes that the decoder gives out when the input stops at `bits`
// before the stream's last job: every step whose bits are in, LIT, LEN and
// root SUB entries with their whole index in too, up to the first that is
// not, and a stored block's bytes as far as they are in.
inline size_t committed_output(const Reference& r, size_t bits) {
  size_t out = 0;
  for (auto& s : r.steps) {
    size_t need = s.needs_index() ? std::max(s.end, s.start + kIndexBits) : s.end;
    if (s.step == kStoredData) {
      if (s.start >= bits) break;
      size_t in = std::min(s.end, bits);
      out += (in - s.start) / 8;
      if (in < s.end) break;
      continue;
    }
    if (need > bits) break;
    if (s.token >= 0) {
      auto& t = r.tokens[s.token];
      out += t.kind == 0 ? t.bytes.size() : t.kind == 1 ? size_t(t.length) : 0;
    }
  }
  return out;
}

// The step that the decoder waits on when the input stops at `bits`, -1 when none
inline int pending_step(const Reference& r, size_t bits) {
  for (size_t i = 0; i < r.steps.size(); i++) {
    auto& s = r.steps[i];
    size_t need = s.needs_index() ? std::max(s.end, s.start + kIndexBits) : s.end;
    if (s.step == kStoredData ? s.end > bits : need > bits) return int(i);
  }
  return -1;
}

}  // namespace decode_ref
