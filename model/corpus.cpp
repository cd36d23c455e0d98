#include "corpus.h"

#include <algorithm>
#include <cctype>
#include <fstream>
#include <iterator>
#include <random>
#include <set>
#include <sstream>
#include <stdexcept>

namespace hi {

namespace {

std::vector<std::string> split_tabs(const std::string& line) {
  std::vector<std::string> fields;
  size_t from = 0;
  for (;;) {
    size_t tab = line.find('\t', from);
    fields.push_back(line.substr(from, tab == std::string::npos ? std::string::npos : tab - from));
    if (tab == std::string::npos) break;
    from = tab + 1;
  }
  return fields;
}

std::string upper(std::string text) {
  for (char& c : text) c = std::toupper(static_cast<unsigned char>(c));
  return text;
}

uint64_t parse_count(const std::string& text, const std::string& where) {
  if (text.empty() || !std::all_of(text.begin(), text.end(), ::isdigit))
    throw std::runtime_error(where + ": not a byte count: '" + text + "'");
  return std::stoull(text);
}

std::string directory_of(const std::string& path) {
  size_t slash = path.rfind('/');
  return slash == std::string::npos ? "." : path.substr(0, slash);
}

}  // namespace

std::vector<uint8_t> read_file(const std::string& path) {
  std::ifstream in(path, std::ios::binary);
  if (!in) throw std::runtime_error("cannot open " + path);
  return std::vector<uint8_t>(std::istreambuf_iterator<char>(in), {});
}

std::vector<CorpusStream> read_corpus(const std::string& manifest_path) {
  std::ifstream in(manifest_path);
  if (!in) throw std::runtime_error("cannot open manifest " + manifest_path);
  std::string base = directory_of(manifest_path);
  std::vector<CorpusStream> streams;
  std::set<std::string> names;
  std::string line;
  int number = 0;
  bool header = true;
  while (std::getline(in, line)) {
    number++;
    if (!line.empty() && line.back() == '\r') line.pop_back();
    if (line.empty()) continue;
    std::string where = manifest_path + ":" + std::to_string(number);
    auto f = split_tabs(line);
    if (header) {
      if (f.size() < 8 || f[0] != "name" || f[4] != "verdict")
        throw std::runtime_error(where + ": header line expected");
      header = false;
      continue;
    }
    if (f.size() < 7 || f.size() > 8)
      throw std::runtime_error(where + ": expected 8 tab-separated fields");
    CorpusStream s;
    s.name = f[0];
    s.group = f[1];
    s.wrapper = wrapper_from_name(f[2]);
    if (s.wrapper < 0) throw std::runtime_error(where + ": unknown wrapper '" + f[2] + "'");
    s.file = f[3];
    std::string verdict = upper(f[4]);
    if (!verdict.empty() && std::all_of(verdict.begin(), verdict.end(), ::isdigit))
      s.verdict = std::stoi(verdict);
    else
      s.verdict = error_from_name(verdict);
    if (s.verdict < 0) throw std::runtime_error(where + ": unknown verdict '" + f[4] + "'");
    s.original_bytes = parse_count(f[5], where);
    s.compressed_bytes = parse_count(f[6], where);
    if (f.size() == 8) s.note = f[7];
    if (!names.insert(s.name).second) throw std::runtime_error(where + ": duplicate name " + s.name);
    s.data = read_file(base + "/" + s.file);
    if (s.data.size() != s.compressed_bytes)
      throw std::runtime_error(where + ": " + s.file + " holds " + std::to_string(s.data.size()) +
                               " bytes, manifest says " + std::to_string(s.compressed_bytes));
    streams.push_back(std::move(s));
  }
  if (header) throw std::runtime_error(manifest_path + ": empty manifest");
  if (streams.empty()) throw std::runtime_error(manifest_path + ": no streams");
  return streams;
}

const char* kModelOptionsHelp =
    "  --index-bits N      lit/len index bits (default 9)\n"
    "  --max-literals N    literals a LIT entry (default 3)\n"
    "  --no-pair           no PAIR entries\n"
    "  --shift-limit N     entries consuming more bits take one more cycle (default 31)\n";

int parse_model_option(int argc, char** argv, int i, ModelConfig& config) {
  std::string option = argv[i];
  auto value = [&]() {
    if (i + 1 >= argc) throw std::runtime_error(option + " needs a value");
    return std::stoi(argv[i + 1]);
  };
  if (option == "--index-bits") {
    config.format.litlen_index_bits = value();
    if (config.format.litlen_index_bits < 8 || config.format.litlen_index_bits > 12)
      throw std::runtime_error("--index-bits must be 8 to 12");
    return 2;
  }
  if (option == "--max-literals") {
    config.format.max_literals = value();
    if (config.format.max_literals < 1 || config.format.max_literals > 3)
      throw std::runtime_error("--max-literals must be 1 to 3");
    return 2;
  }
  if (option == "--no-pair") {
    config.format.pair_entries = false;
    return 1;
  }
  if (option == "--shift-limit") {
    config.shift_limit_bits = value();
    return 2;
  }
  return 0;
}

std::string describe_config(const ModelConfig& config) {
  std::ostringstream text;
  text << config.format.litlen_index_bits << "-bit index, up to " << config.format.max_literals
       << " literals, " << (config.format.pair_entries ? "PAIR" : "no PAIR") << ", "
       << (config.shift_limit_bits >= 31 ? std::string("32-way shifter")
                                         : std::to_string(config.shift_limit_bits + 1) + "-way shifter");
  return text.str();
}

std::vector<size_t> split_points(size_t size, int jobs, uint64_t seed) {
  std::mt19937_64 random(seed);
  std::set<size_t> cuts;
  int wanted = std::min<size_t>(jobs, size) - 1;
  while (int(cuts.size()) < wanted) cuts.insert(1 + random() % (size - 1));
  std::vector<size_t> points(cuts.begin(), cuts.end());
  points.push_back(size);
  return points;
}

uint64_t name_hash(const std::string& text) {
  uint64_t h = 1469598103934665603ull;
  for (unsigned char c : text) h = (h ^ c) * 1099511628211ull;
  return h;
}

}  // namespace hi
