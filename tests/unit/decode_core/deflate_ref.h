#pragma once

#include <zlib.h>

#include <cstdint>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <iterator>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

namespace unit {

// ERROR CODES
enum {
  kOk = 0, kBadBlockType = 1, kBadStoredLen = 2, kTooManySymbols = 3, kBadClSet = 4,
  kBadRepeat = 5, kBadLitLenSet = 6, kBadDistSet = 7, kMissingEob = 8, kBadLitLenCode = 9,
  kBadDistCode = 10, kDistTooFar = 11, kTruncated = 20
};

inline int error_from_name(const std::string& name) {
  static const std::map<std::string, int> names = {
      {"OK", 0}, {"BAD_BLOCK_TYPE", 1}, {"BAD_STORED_LEN", 2}, {"TOO_MANY_SYMBOLS", 3},
      {"BAD_CL_SET", 4}, {"BAD_REPEAT", 5}, {"BAD_LITLEN_SET", 6}, {"BAD_DIST_SET", 7},
      {"MISSING_EOB", 8}, {"BAD_LITLEN_CODE", 9}, {"BAD_DIST_CODE", 10}, {"DIST_TOO_FAR", 11},
      {"BAD_HEADER_CHECK", 12}, {"BAD_METHOD", 13}, {"BAD_WINDOW", 14}, {"NEED_DICT", 15},
      {"BAD_DATA_CHECK", 16}, {"BAD_LENGTH_CHECK", 17}, {"BAD_GZIP_FLAGS", 18},
      {"BAD_HEADER_CRC", 19}, {"TRUNCATED", 20}};
  auto found = names.find(name);
  return found == names.end() ? -1 : found->second;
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

inline std::vector<uint8_t> fixed_lengths() {
  std::vector<uint8_t> lengths(288 + 32);
  for (int s = 0; s < 288; s++) lengths[s] = s < 144 ? 8 : s < 256 ? 9 : s < 280 ? 7 : 8;
  for (int s = 288; s < 320; s++) lengths[s] = 5;
  return lengths;
}

// FILES
inline bool read_file(const std::string& path, std::vector<uint8_t>& data) {
  std::ifstream in(path, std::ios::binary);
  if (!in) return false;
  data.assign(std::istreambuf_iterator<char>(in), std::istreambuf_iterator<char>());
  return true;
}

struct CorpusStream {
  std::string name, group, wrapper, file, verdict, note;
  int verdict_code = -1;
  std::vector<uint8_t> data;
};

// Every row must parse and every file must load, or the manifest is rejected.
inline bool read_manifest(const std::string& path, std::vector<CorpusStream>& streams,
                          std::string& problem) {
  std::ifstream in(path);
  if (!in) {
    problem = "cannot open " + path;
    return false;
  }
  std::string dir = path.substr(0, path.find_last_of('/') + 1);
  std::string line;
  if (!std::getline(in, line) || line.rfind("name\tgroup\twrapper\tfile\tverdict", 0) != 0) {
    problem = "manifest header missing in " + path;
    return false;
  }
  while (std::getline(in, line)) {
    if (line.empty()) continue;
    std::vector<std::string> cols;
    std::stringstream split(line);
    std::string col;
    while (std::getline(split, col, '\t')) cols.push_back(col);
    if (cols.size() < 7) {
      problem = "unparsed manifest line: " + line;
      return false;
    }
    CorpusStream s;
    s.name = cols[0];
    s.group = cols[1];
    s.wrapper = cols[2];
    s.file = cols[3];
    s.verdict = cols[4];
    s.note = cols.size() > 7 ? cols[7] : "";
    s.verdict_code = error_from_name(s.verdict);
    if (s.verdict_code < 0) {
      problem = "unknown verdict " + s.verdict + " for " + s.name;
      return false;
    }
    if (!read_file(dir + s.file, s.data)) {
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

// WRAPPER
// Returns the offset of the Deflate data. The header fields are not checked,
// only walked, and a cut header leaves nothing to decode.
inline size_t deflate_offset(const std::vector<uint8_t>& d, const std::string& wrapper) {
  if (wrapper == "raw") return 0;
  if (wrapper == "zlib") {
    if (d.size() < 2) return d.size();
    size_t at = (d[1] & 0x20) ? 6 : 2;
    return at > d.size() ? d.size() : at;
  }
  if (d.size() < 10) return d.size();
  int flags = d[3];
  size_t at = 10;
  if (flags & 4) {
    if (at + 2 > d.size()) return d.size();
    at += 2 + (d[at] | d[at + 1] << 8);
  }
  for (int bit : {8, 16}) {
    if (!(flags & bit)) continue;
    while (at < d.size() && d[at]) at++;
    if (at >= d.size()) return d.size();
    at++;
  }
  if (flags & 2) at += 2;
  return at > d.size() ? d.size() : at;
}

inline int wrapper_code(const std::string& wrapper) {
  return wrapper == "zlib" ? 1 : wrapper == "gzip" ? 2 : 0;
}

// ZLIB VERDICT
struct ZlibResult {
  std::vector<uint8_t> output;
  int verdict = kOk;  // kTruncated when the input ends first
  size_t consumed = 0;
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
  r.consumed = size - z.avail_in;
  inflateEnd(&z);
  return r;
}

// REFERENCE DECODER
// A plain bit-serial decoder that records the block structure and every
// token, used for stream properties and expected tokens. zlib stays the
// authority for the output bytes and the verdict.
struct Huffman {
  int count[16] = {};
  std::vector<int> symbol;
  bool build(const uint8_t* lengths, int n) {
    std::memset(count, 0, sizeof count);
    for (int s = 0; s < n; s++) count[lengths[s]]++;
    int offset[16] = {};
    for (int l = 1; l < 16; l++) offset[l] = offset[l - 1] + (l > 1 ? count[l - 1] : 0);
    symbol.assign(n, 0);
    for (int s = 0; s < n; s++)
      if (lengths[s]) symbol[offset[lengths[s]]++] = s;
    return true;
  }
};

struct RefBlock {
  int type = 0;
  bool final = false;
  size_t header_bit = 0;  // first bit of BFINAL
  size_t data_bit = 0;    // first bit after the header
  int litlen_codes = 0, dist_codes = 0;
  std::vector<uint8_t> lengths;  // lit/len then distance, dynamic blocks
};

struct RefToken {
  int kind = 0;  // 0 literals, 1 match, 2 end
  std::vector<uint8_t> literals;
  int length = 0, distance = 0, dsym = 0, dcode_bits = 0;
};

struct RefResult {
  std::vector<RefBlock> blocks;
  std::vector<RefToken> tokens;
  std::vector<uint8_t> output;
  bool complete = false;
  size_t end_bit = 0;
};

class RefInflate {
 public:
  RefResult run(const uint8_t* data, size_t size) {
    data_ = data;
    size_ = size;
    bit_ = 0;
    RefResult r;
    try {
      bool final = false;
      while (!final) {
        RefBlock block;
        block.header_bit = bit_;
        final = bits(1);
        block.final = final;
        block.type = bits(2);
        if (block.type == 0) {
          bit_ = (bit_ + 7) & ~size_t(7);
          int len = bits(16);
          int nlen = bits(16);
          if ((len ^ 0xffff) != nlen) throw 1;
          block.data_bit = bit_;
          std::vector<uint8_t> run;
          for (int i = 0; i < len; i++) run.push_back(bits(8));
          r.output.insert(r.output.end(), run.begin(), run.end());
          push_literals(r, run);
          r.blocks.push_back(block);
          continue;
        }
        if (block.type == 3) throw 1;
        std::vector<uint8_t> lengths;
        if (block.type == 1) {
          lengths = fixed_lengths();
          block.litlen_codes = 288;
          block.dist_codes = 32;
        } else {
          block.litlen_codes = bits(5) + 257;
          block.dist_codes = bits(5) + 1;
          int cl_codes = bits(4) + 4;
          static const int order[19] = {16, 17, 18, 0, 8, 7, 9, 6, 10, 5,
                                        11, 4, 12, 3, 13, 2, 14, 1, 15};
          uint8_t cl[19] = {};
          for (int i = 0; i < cl_codes; i++) cl[order[i]] = bits(3);
          Huffman clh;
          clh.build(cl, 19);
          int total = block.litlen_codes + block.dist_codes;
          while (int(lengths.size()) < total) {
            int sym = decode(clh);
            if (sym < 16) {
              lengths.push_back(sym);
            } else {
              int value = 0, repeat;
              if (sym == 16) {
                if (lengths.empty()) throw 1;
                value = lengths.back();
                repeat = 3 + bits(2);
              } else if (sym == 17) {
                repeat = 3 + bits(3);
              } else {
                repeat = 11 + bits(7);
              }
              if (int(lengths.size()) + repeat > total) throw 1;
              lengths.insert(lengths.end(), repeat, value);
            }
          }
          block.lengths = lengths;
        }
        block.data_bit = bit_;
        r.blocks.push_back(block);
        Huffman lit, dist;
        lit.build(lengths.data(), block.litlen_codes);
        dist.build(lengths.data() + block.litlen_codes, block.dist_codes);
        const uint8_t* dlengths = lengths.data() + block.litlen_codes;
        std::vector<uint8_t> run;
        for (;;) {
          int sym = decode(lit);
          if (sym < 256) {
            run.push_back(sym);
            r.output.push_back(sym);
            continue;
          }
          push_literals(r, run);
          run.clear();
          if (sym == 256) break;
          if (sym > 285) throw 1;
          int length = kLengthBase[sym - 257] + bits(kLengthExtra[sym - 257]);
          int dsym = decode(dist);
          if (dsym > 29) throw 1;
          int distance = kDistBase[dsym] + bits(kDistExtra[dsym]);
          if (distance > int(r.output.size())) throw 1;
          RefToken t;
          t.kind = 1;
          t.length = length;
          t.distance = distance;
          t.dsym = dsym;
          t.dcode_bits = dlengths[dsym];
          r.tokens.push_back(t);
          for (int i = 0; i < length; i++) r.output.push_back(r.output[r.output.size() - distance]);
        }
      }
      RefToken end;
      end.kind = 2;
      r.tokens.push_back(end);
      r.complete = true;
      r.end_bit = bit_;
    } catch (int) {
      r.complete = false;
    }
    return r;
  }

 private:
  const uint8_t* data_ = nullptr;
  size_t size_ = 0, bit_ = 0;

  int bits(int n) {
    int value = 0;
    for (int i = 0; i < n; i++) {
      if (bit_ >= 8 * size_) throw 1;
      value |= ((data_[bit_ >> 3] >> (bit_ & 7)) & 1) << i;
      bit_++;
    }
    return value;
  }

  int decode(const Huffman& h) {
    int code = 0, first = 0, index = 0;
    for (int len = 1; len < 16; len++) {
      code |= bits(1);
      int count = h.count[len];
      if (code - count < first) return h.symbol[index + (code - first)];
      index += count;
      first += count;
      first <<= 1;
      code <<= 1;
    }
    throw 1;
  }

  static void push_literals(RefResult& r, const std::vector<uint8_t>& run) {
    for (size_t at = 0; at < run.size(); at += 8) {
      RefToken t;
      t.kind = 0;
      t.literals.assign(run.begin() + at, run.begin() + std::min(run.size(), at + 8));
      r.tokens.push_back(t);
    }
  }
};

// BIT WRITER
struct BitWriter {
  std::vector<uint8_t> bytes;
  int fill = 0;
  void put(uint32_t value, int count) {
    for (int i = 0; i < count; i++) {
      if (fill == 0) bytes.push_back(0);
      bytes.back() |= ((value >> i) & 1) << fill;
      fill = (fill + 1) & 7;
    }
  }
  // Huffman codes go out most significant bit first
  void code(uint32_t value, int length) {
    for (int i = length - 1; i >= 0; i--) put((value >> i) & 1, 1);
  }
  void align() { fill = 0; }
};

inline void fixed_code(int symbol, uint32_t& code, int& length) {
  if (symbol < 144) code = 0x30 + symbol, length = 8;
  else if (symbol < 256) code = 0x190 + (symbol - 144), length = 9;
  else if (symbol < 280) code = symbol - 256, length = 7;
  else code = 0xc0 + (symbol - 280), length = 8;
}

inline void put_fixed_literal(BitWriter& w, int symbol) {
  uint32_t code;
  int length;
  fixed_code(symbol, code, length);
  w.code(code, length);
}

inline void put_fixed_match(BitWriter& w, int length, int distance) {
  int ls = 28;
  while (ls > 0 && kLengthBase[ls] > length) ls--;
  put_fixed_literal(w, 257 + ls);
  w.put(length - kLengthBase[ls], kLengthExtra[ls]);
  int ds = 29;
  while (kDistBase[ds] > distance) ds--;
  w.code(ds, 5);
  w.put(distance - kDistBase[ds], kDistExtra[ds]);
}

// A dynamic header whose code length code gives 0 to 15 four bits each, so
// every length is one symbol and no repeat is used
inline void put_dynamic_header(BitWriter& w, const std::vector<uint8_t>& lengths, int litlen_codes,
                               bool final) {
  w.put(final, 1);
  w.put(2, 2);
  w.put(litlen_codes - 257, 5);
  w.put(int(lengths.size()) - litlen_codes - 1, 5);
  w.put(15, 4);
  static const int order[19] = {16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15};
  for (int symbol : order) w.put(symbol < 16 ? 4 : 0, 3);
  for (uint8_t l : lengths) w.code(l, 4);
}

// Canonical codes of RFC 1951 section 3.2.2, MSB-first values
inline std::vector<uint32_t> canonical_codes(const uint8_t* lengths, int count) {
  int per_length[16] = {};
  for (int s = 0; s < count; s++) per_length[lengths[s]]++;
  per_length[0] = 0;
  uint32_t next[16] = {}, value = 0;
  for (int l = 1; l < 16; l++) {
    value = (value + per_length[l - 1]) << 1;
    next[l] = value;
  }
  std::vector<uint32_t> codes(count, 0);
  for (int s = 0; s < count; s++)
    if (lengths[s]) codes[s] = next[lengths[s]]++;
  return codes;
}

inline void put_stored(BitWriter& w, const std::vector<uint8_t>& data, bool final) {
  w.put(final, 1);
  w.put(0, 2);
  w.align();
  w.put(data.size(), 16);
  w.put(~data.size() & 0xffff, 16);
  for (uint8_t b : data) w.put(b, 8);
}

}  // namespace unit
