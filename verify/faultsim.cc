// -----------------------------------------------------------------------------
// faultsim.cc
// Three-valued parallel-pattern stuck-at fault simulator
// -----------------------------------------------------------------------------
// faultsim MODEL RESULT random SEED PATTERNS IDLE_BLOCKS
// faultsim MODEL RESULT patterns FILE SEED
//
// MODEL is written by scan_coverage.py, all int32: node count, then for each
// node its operation, fanin count and fanins (in topological order), the
// observed nodes, and the fault sites (value, node count, nodes). RESULT gets
// one int32 a site: the first pattern that detects it, or -1.

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <vector>

namespace {

enum Operation { INPUT, ZERO, ONE, UNKNOWN, AND, OR, NOT, BUFFER };

constexpr int WORDS = 16;
constexpr int BLOCK = WORDS * 64;
constexpr uint64_t ALL = ~uint64_t(0);

struct Site {
  int value;
  std::vector<int> nodes;
};

struct Model {
  int count = 0;
  std::vector<int> operation, start, fanin, level;
  std::vector<int> fanout_start, fanout;
  std::vector<char> observed;
  std::vector<int> inputs;
  std::vector<Site> sites;
};

std::vector<int32_t> read_words(const char* path) {
  FILE* file = std::fopen(path, "rb");
  if (!file) {
    std::fprintf(stderr, "faultsim: cannot open %s\n", path);
    std::exit(2);
  }
  std::vector<int32_t> words;
  int32_t buffer[4096];
  size_t got;
  while ((got = std::fread(buffer, sizeof(int32_t), 4096, file)) > 0) {
    words.insert(words.end(), buffer, buffer + got);
  }
  std::fclose(file);
  return words;
}

Model read_model(const char* path) {
  std::vector<int32_t> words = read_words(path);
  size_t at = 0;
  auto next = [&]() {
    if (at >= words.size()) {
      std::fprintf(stderr, "faultsim: %s is cut short\n", path);
      std::exit(2);
    }
    return words[at++];
  };

  Model model;
  model.count = next();
  model.operation.resize(model.count);
  model.start.resize(model.count + 1);
  model.level.assign(model.count, 0);
  for (int node = 0; node < model.count; ++node) {
    model.operation[node] = next();
    int inputs = next();
    model.start[node] = model.fanin.size();
    for (int i = 0; i < inputs; ++i) {
      int source = next();
      if (source < 0 || source >= node) {
        std::fprintf(stderr, "faultsim: node %d is not in topological order\n", node);
        std::exit(2);
      }
      model.fanin.push_back(source);
      if (model.level[source] + 1 > model.level[node]) model.level[node] = model.level[source] + 1;
    }
    if (model.operation[node] == INPUT) model.inputs.push_back(node);
  }
  model.start[model.count] = model.fanin.size();

  model.observed.assign(model.count, 0);
  int observed = next();
  for (int i = 0; i < observed; ++i) model.observed[next()] = 1;

  int sites = next();
  model.sites.resize(sites);
  for (auto& site : model.sites) {
    site.value = next();
    int nodes = next();
    for (int i = 0; i < nodes; ++i) site.nodes.push_back(next());
  }

  // Fanouts
  std::vector<int> counts(model.count + 1, 0);
  for (int source : model.fanin) counts[source + 1]++;
  for (int node = 0; node < model.count; ++node) counts[node + 1] += counts[node];
  model.fanout_start = counts;
  model.fanout.resize(model.fanin.size());
  std::vector<int> fill(counts.begin(), counts.end() - 1);
  for (int node = 0; node < model.count; ++node) {
    for (int i = model.start[node]; i < model.start[node + 1]; ++i) {
      model.fanout[fill[model.fanin[i]]++] = node;
    }
  }
  return model;
}

// Values are two rails a pattern: one set means 1, zero set means 0, neither X
struct Values {
  std::vector<uint64_t> one, zero;
  explicit Values(int count) : one(size_t(count) * WORDS), zero(size_t(count) * WORDS) {}
};

class Simulator {
 public:
  explicit Simulator(const Model& model)
      : model_(model), good_(model.count), faulty_(model.count), stamp_(model.count, 0),
        forced_(model.count, 0), queued_(model.count, 0), buckets_(1) {
    for (int level : model.level) {
      if (level + 1 > int(buckets_.size())) buckets_.resize(level + 1);
    }
  }

  Values& good() { return good_; }

  void simulate_good() {
    for (int node = 0; node < model_.count; ++node) {
      evaluate(node, good_.one.data() + size_t(node) * WORDS, good_.zero.data() + size_t(node) * WORDS, false);
    }
  }

  // Returns the first detecting pattern of the block, or -1
  int simulate_fault(const Site& site) {
    ++current_;
    touched_.clear();
    for (int node : site.nodes) {
      forced_[node] = current_;
      stamp_[node] = current_;
      uint64_t* one = faulty_.one.data() + size_t(node) * WORDS;
      uint64_t* zero = faulty_.zero.data() + size_t(node) * WORDS;
      for (int w = 0; w < WORDS; ++w) {
        one[w] = site.value ? ALL : 0;
        zero[w] = site.value ? 0 : ALL;
      }
      touched_.push_back(node);
    }
    for (int node : site.nodes) schedule_fanouts(node);

    for (size_t level = 0; level < buckets_.size(); ++level) {
      auto& bucket = buckets_[level];
      for (size_t i = 0; i < bucket.size(); ++i) {
        int node = bucket[i];
        if (forced_[node] == current_) continue;
        uint64_t one[WORDS], zero[WORDS];
        evaluate(node, one, zero, true);
        const uint64_t* good_one = good_.one.data() + size_t(node) * WORDS;
        const uint64_t* good_zero = good_.zero.data() + size_t(node) * WORDS;
        uint64_t differ = 0;
        for (int w = 0; w < WORDS; ++w) differ |= (one[w] ^ good_one[w]) | (zero[w] ^ good_zero[w]);
        if (!differ) continue;
        stamp_[node] = current_;
        std::memcpy(faulty_.one.data() + size_t(node) * WORDS, one, sizeof(one));
        std::memcpy(faulty_.zero.data() + size_t(node) * WORDS, zero, sizeof(zero));
        touched_.push_back(node);
        schedule_fanouts(node);
      }
      bucket.clear();
    }

    int first = -1;
    for (int node : touched_) {
      if (!model_.observed[node]) continue;
      const uint64_t* good_one = good_.one.data() + size_t(node) * WORDS;
      const uint64_t* good_zero = good_.zero.data() + size_t(node) * WORDS;
      const uint64_t* one = faulty_.one.data() + size_t(node) * WORDS;
      const uint64_t* zero = faulty_.zero.data() + size_t(node) * WORDS;
      for (int w = 0; w < WORDS; ++w) {
        uint64_t detect = (good_one[w] & zero[w]) | (good_zero[w] & one[w]);
        if (detect) {
          int pattern = w * 64 + __builtin_ctzll(detect);
          if (first < 0 || pattern < first) first = pattern;
          break;
        }
      }
    }
    return first;
  }

 private:
  void schedule_fanouts(int node) {
    for (int i = model_.fanout_start[node]; i < model_.fanout_start[node + 1]; ++i) {
      int target = model_.fanout[i];
      if (queued_[target] == current_) continue;
      queued_[target] = current_;
      buckets_[model_.level[target]].push_back(target);
    }
  }

  const uint64_t* rail(int node, bool one, bool faulty) const {
    const Values& values = (faulty && stamp_[node] == current_) ? faulty_ : good_;
    return (one ? values.one.data() : values.zero.data()) + size_t(node) * WORDS;
  }

  void evaluate(int node, uint64_t* one, uint64_t* zero, bool faulty) {
    int operation = model_.operation[node];
    int begin = model_.start[node], end = model_.start[node + 1];
    switch (operation) {
      case INPUT:
        if (!faulty) return;  // set by the pattern loader
        std::memcpy(one, rail(node, true, false), sizeof(uint64_t) * WORDS);
        std::memcpy(zero, rail(node, false, false), sizeof(uint64_t) * WORDS);
        return;
      case ZERO:
        for (int w = 0; w < WORDS; ++w) { one[w] = 0; zero[w] = ALL; }
        return;
      case ONE:
        for (int w = 0; w < WORDS; ++w) { one[w] = ALL; zero[w] = 0; }
        return;
      case UNKNOWN:
        for (int w = 0; w < WORDS; ++w) { one[w] = 0; zero[w] = 0; }
        return;
      case AND:
      case OR: {
        bool is_and = operation == AND;
        for (int w = 0; w < WORDS; ++w) {
          one[w] = is_and ? ALL : 0;
          zero[w] = is_and ? 0 : ALL;
        }
        for (int i = begin; i < end; ++i) {
          const uint64_t* a = rail(model_.fanin[i], true, faulty);
          const uint64_t* b = rail(model_.fanin[i], false, faulty);
          for (int w = 0; w < WORDS; ++w) {
            if (is_and) { one[w] &= a[w]; zero[w] |= b[w]; }
            else { one[w] |= a[w]; zero[w] &= b[w]; }
          }
        }
        return;
      }
      case NOT:
      case BUFFER: {
        const uint64_t* a = rail(model_.fanin[begin], true, faulty);
        const uint64_t* b = rail(model_.fanin[begin], false, faulty);
        bool invert = operation == NOT;
        std::memcpy(one, invert ? b : a, sizeof(uint64_t) * WORDS);
        std::memcpy(zero, invert ? a : b, sizeof(uint64_t) * WORDS);
        return;
      }
      default:
        std::fprintf(stderr, "faultsim: unknown operation %d at node %d\n", operation, node);
        std::exit(2);
    }
  }

  const Model& model_;
  Values good_, faulty_;
  std::vector<int> stamp_, forced_, queued_;
  std::vector<std::vector<int>> buckets_;
  std::vector<int> touched_;
  int current_ = 0;
};

// Patterns of a block: random bits, then the given input values of each pattern
void load_block(const Model& model, Values& good, std::mt19937_64& random,
                const std::vector<std::vector<std::pair<int, int>>>* given, size_t first) {
  for (int node : model.inputs) {
    uint64_t* one = good.one.data() + size_t(node) * WORDS;
    uint64_t* zero = good.zero.data() + size_t(node) * WORDS;
    for (int w = 0; w < WORDS; ++w) {
      one[w] = random();
      zero[w] = ~one[w];
    }
  }
  if (!given) return;
  for (size_t p = 0; p < size_t(BLOCK) && first + p < given->size(); ++p) {
    uint64_t bit = uint64_t(1) << (p % 64);
    for (auto [node, value] : (*given)[first + p]) {
      uint64_t* one = good.one.data() + size_t(node) * WORDS + p / 64;
      uint64_t* zero = good.zero.data() + size_t(node) * WORDS + p / 64;
      if (value) { *one |= bit; *zero &= ~bit; }
      else { *one &= ~bit; *zero |= bit; }
    }
  }
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 5) {
    std::fprintf(stderr, "usage: faultsim MODEL RESULT random SEED PATTERNS IDLE | patterns FILE SEED\n");
    return 2;
  }
  Model model = read_model(argv[1]);
  std::string mode = argv[3];
  std::vector<std::vector<std::pair<int, int>>> given;
  uint64_t seed;
  long limit, idle_limit = 0;
  if (mode == "random" && argc == 7) {
    seed = std::strtoull(argv[4], nullptr, 10);
    limit = std::strtol(argv[5], nullptr, 10);
    idle_limit = std::strtol(argv[6], nullptr, 10);
  } else if (mode == "patterns" && argc == 6) {
    // Each pattern: a count, then node and value pairs
    std::vector<int32_t> words = read_words(argv[4]);
    size_t at = 0;
    while (at < words.size()) {
      int pairs = words[at++];
      std::vector<std::pair<int, int>> pattern;
      for (int i = 0; i < pairs && at + 1 < words.size(); ++i, at += 2) {
        pattern.emplace_back(words[at], words[at + 1]);
      }
      given.push_back(pattern);
    }
    seed = std::strtoull(argv[5], nullptr, 10);
    limit = given.size();
  } else {
    std::fprintf(stderr, "faultsim: bad arguments\n");
    return 2;
  }

  std::mt19937_64 random(seed);
  Simulator simulator(model);
  std::vector<int32_t> result(model.sites.size(), -1);
  size_t open = model.sites.size();
  long idle = 0;
  long applied = 0;
  for (long first = 0; first < limit && open > 0; first += BLOCK) {
    load_block(model, simulator.good(), random, given.empty() ? nullptr : &given, first);
    simulator.simulate_good();
    size_t found = 0;
    for (size_t s = 0; s < model.sites.size(); ++s) {
      if (result[s] >= 0) continue;
      int pattern = simulator.simulate_fault(model.sites[s]);
      if (pattern >= 0) {
        result[s] = int32_t(first + pattern);
        ++found;
      }
    }
    open -= found;
    applied = first + BLOCK;
    idle = found ? 0 : idle + 1;
    if (idle_limit && idle >= idle_limit) break;
  }

  FILE* out = std::fopen(argv[2], "wb");
  if (!out || std::fwrite(result.data(), sizeof(int32_t), result.size(), out) != result.size()) {
    std::fprintf(stderr, "faultsim: cannot write %s\n", argv[2]);
    return 2;
  }
  std::fclose(out);
  std::printf("faultsim: %ld patterns, %zu of %zu sites detected\n", applied, model.sites.size() - open,
              model.sites.size());
  return 0;
}
