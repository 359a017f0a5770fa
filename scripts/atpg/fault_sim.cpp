// Three-valued stuck-at fault simulator

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iomanip>
#include <iostream>
#include <queue>
#include <sstream>
#include <string>
#include <unordered_map>
#include <unordered_set>
#include <vector>

using Word = uint64_t;

enum Kind { INPUT, ZERO, ONE, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX };

struct Gate {
  Kind kind;
  std::vector<int> inputs;
};

// A signal holds two bit planes: one where it is surely 1 and one where it is surely 0
struct Value {
  Word one;
  Word zero;
  bool operator==(const Value &other) const { return one == other.one && zero == other.zero; }
  bool operator!=(const Value &other) const { return !(*this == other); }
};

static const Value kZero = {0, ~Word(0)};
static const Value kOne = {~Word(0), 0};

[[noreturn]] static void fail(const std::string &message) {
  std::cout << "fault-sim: FAIL " << message << std::endl;
  std::exit(1);
}

struct Network {
  std::vector<std::string> names;
  std::vector<Gate> gates;
  std::vector<int> inputs;
  std::vector<int> outputs;
  std::vector<int> order;
  std::vector<int> rank;
  std::vector<std::vector<int>> users;
  std::vector<char> is_output;
  std::unordered_map<std::string, int> index;
};

static std::string trim(const std::string &text) {
  size_t begin = text.find_first_not_of(" \t\r");
  size_t end = text.find_last_not_of(" \t\r");
  return begin == std::string::npos ? "" : text.substr(begin, end - begin + 1);
}

static Kind kind_of(const std::string &word) {
  static const std::unordered_map<std::string, Kind> kinds = {
      {"BUF", BUF}, {"BUFF", BUF}, {"NOT", NOT}, {"AND", AND}, {"NAND", NAND}, {"OR", OR},
      {"NOR", NOR}, {"XOR", XOR},  {"XNOR", XNOR}, {"MUX", MUX}, {"VDD", ONE}, {"VSS", ZERO}, {"GND", ZERO}};
  std::string upper = word;
  std::transform(upper.begin(), upper.end(), upper.begin(), ::toupper);
  auto found = kinds.find(upper);
  if (found == kinds.end()) fail("unknown gate type " + word);
  return found->second;
}

// Read a .bench file as quaigh reads it: vdd and gnd are constants, and each statement is one gate
static Network read_bench(const std::string &path) {
  std::ifstream file(path);
  if (!file) fail("cannot read " + path);
  Network net;
  std::vector<std::pair<std::string, std::vector<std::string>>> statements;
  std::vector<std::string> outputs;
  std::string line;
  auto add = [&](const std::string &name, Kind kind) {
    if (net.index.count(name)) fail(name + " is defined twice in " + path);
    net.index[name] = net.gates.size();
    net.names.push_back(name);
    net.gates.push_back({kind, {}});
  };
  std::vector<std::string> input_names;
  while (std::getline(file, line)) {
    line = trim(line);
    if (line.empty() || line[0] == '#') continue;
    size_t equal = line.find('=');
    if (equal == std::string::npos) {
      size_t open = line.find('('), close = line.rfind(')');
      if (open == std::string::npos || close == std::string::npos) fail("unparsed line '" + line + "'");
      std::string keyword = trim(line.substr(0, open)), name = trim(line.substr(open + 1, close - open - 1));
      if (keyword == "INPUT") input_names.push_back(name);
      else if (keyword == "OUTPUT") outputs.push_back(name);
      else fail("unknown keyword " + keyword);
      continue;
    }
    std::string name = trim(line.substr(0, equal)), body = trim(line.substr(equal + 1));
    std::vector<std::string> words;
    size_t open = body.find('(');
    if (open == std::string::npos) {
      words.push_back(body);
    } else {
      words.push_back(trim(body.substr(0, open)));
      std::string list = body.substr(open + 1, body.rfind(')') - open - 1);
      std::stringstream stream(list);
      std::string item;
      while (std::getline(stream, item, ',')) words.push_back(trim(item));
    }
    statements.push_back({name, words});
  }
  for (auto &name : input_names) {
    add(name, INPUT);
    net.inputs.push_back(net.index[name]);
  }
  if (!net.index.count("vdd")) add("vdd", ONE);
  if (!net.index.count("gnd")) add("gnd", ZERO);
  int constants_end = net.gates.size();
  for (auto &statement : statements) {
    const std::string &word = statement.second[0];
    std::string upper = word;
    std::transform(upper.begin(), upper.end(), upper.begin(), ::toupper);
    Kind kind = (upper == "VDD" || upper == "GND" || upper == "VSS") ? BUF : kind_of(word);
    add(statement.first, kind);
  }
  for (size_t i = 0; i < statements.size(); i++) {
    Gate &gate = net.gates[constants_end + i];
    auto &words = statements[i].second;
    std::string upper = words[0];
    std::transform(upper.begin(), upper.end(), upper.begin(), ::toupper);
    if (upper == "VDD" || upper == "GND" || upper == "VSS") {
      gate.inputs.push_back(net.index[upper == "VDD" ? "vdd" : "gnd"]);
      continue;
    }
    for (size_t k = 1; k < words.size(); k++) {
      auto found = net.index.find(words[k]);
      if (found == net.index.end()) fail("gate input " + words[k] + " is not generated anywhere");
      gate.inputs.push_back(found->second);
    }
    size_t count = gate.inputs.size();
    if ((gate.kind == BUF || gate.kind == NOT) && count != 1) fail(statements[i].first + " needs one input");
    if (gate.kind == MUX && count != 3) fail(statements[i].first + " needs three inputs");
  }
  for (auto &name : outputs) {
    auto found = net.index.find(name);
    if (found == net.index.end()) fail("output " + name + " is not generated anywhere");
    net.outputs.push_back(found->second);
  }

  // Sort the gates so that every gate follows its inputs
  size_t total = net.gates.size();
  net.users.assign(total, {});
  std::vector<int> pending(total, 0);
  for (size_t g = 0; g < total; g++) {
    for (int input : net.gates[g].inputs) {
      net.users[input].push_back(g);
      pending[g]++;
    }
  }
  std::vector<int> ready;
  for (size_t g = 0; g < total; g++)
    if (pending[g] == 0) ready.push_back(g);
  while (!ready.empty()) {
    int g = ready.back();
    ready.pop_back();
    net.order.push_back(g);
    for (int user : net.users[g])
      if (--pending[user] == 0) ready.push_back(user);
  }
  if (net.order.size() != total) fail("combinational loop in " + path);
  net.rank.assign(total, 0);
  for (size_t i = 0; i < total; i++) net.rank[net.order[i]] = i;
  for (auto &users : net.users) {
    std::sort(users.begin(), users.end());
    users.erase(std::unique(users.begin(), users.end()), users.end());
  }
  net.is_output.assign(total, 0);
  for (int output : net.outputs) net.is_output[output] = 1;
  return net;
}

static Value evaluate(Kind kind, const Value *operands, size_t count) {
  Value result;
  switch (kind) {
    case BUF:
      return operands[0];
    case NOT:
      return {operands[0].zero, operands[0].one};
    case AND:
    case NAND:
      result = kOne;
      for (size_t i = 0; i < count; i++) {
        result.one &= operands[i].one;
        result.zero |= operands[i].zero;
      }
      return kind == AND ? result : Value{result.zero, result.one};
    case OR:
    case NOR:
      result = kZero;
      for (size_t i = 0; i < count; i++) {
        result.one |= operands[i].one;
        result.zero &= operands[i].zero;
      }
      return kind == OR ? result : Value{result.zero, result.one};
    case XOR:
    case XNOR:
      result = kZero;
      for (size_t i = 0; i < count; i++) {
        Value a = result, b = operands[i];
        result.one = (a.one & b.zero) | (a.zero & b.one);
        result.zero = (a.zero & b.zero) | (a.one & b.one);
      }
      return kind == XOR ? result : Value{result.zero, result.one};
    case MUX: {
      const Value &s = operands[0], &a = operands[1], &b = operands[2];
      return {(s.one & a.one) | (s.zero & b.one) | (a.one & b.one), (s.one & a.zero) | (s.zero & b.zero) | (a.zero & b.zero)};
    }
    case ZERO:
      return kZero;
    case ONE:
      return kOne;
    default:
      fail("cannot evaluate an input");
  }
}

struct Fault {
  int gate;
  int input;  // -1 for the gate's output
  bool value;
};

class Simulator {
 public:
  explicit Simulator(const Network &net) : net_(net), good_(net.gates.size()), faulty_(net.gates.size()), touched_flag_(net.gates.size(), 0),
        queued_(net.gates.size(), 0) {}

  void run_good(const std::vector<Value> &input_values) {
    for (size_t i = 0; i < net_.inputs.size(); i++) good_[net_.inputs[i]] = input_values[i];
    Value operands[64];
    for (int g : net_.order) {
      const Gate &gate = net_.gates[g];
      if (gate.kind == INPUT) continue;
      if (gate.kind == ZERO || gate.kind == ONE) {
        good_[g] = gate.kind == ONE ? kOne : kZero;
        continue;
      }
      const Value *data = gather(gate, good_, operands);
      good_[g] = evaluate(gate.kind, data, gate.inputs.size());
    }
    faulty_ = good_;
  }

  const Value &good(int gate) const { return good_[gate]; }

  // Bits of the block where the fault flips a known output value to the other known value
  Word detect(const Fault &fault, Word mask, std::vector<std::pair<int, Word>> *seen = nullptr) {
    Word detected = propagate(fault, mask, seen);
    restore();
    return detected;
  }

  // Leave the faulty machine in place, for a look at the fault's path, until restore()
  Word propagate(const Fault &fault, Word mask, std::vector<std::pair<int, Word>> *seen = nullptr) {
    const Gate &gate = net_.gates[fault.gate];
    Value forced = fault.value ? kOne : kZero;
    Value start;
    // quaigh reads NOT(a) as a buffer of the inverted signal, so a stuck input of a NOT sets its output
    if (fault.input < 0 || gate.kind == NOT || gate.kind == BUF) {
      start = forced;
    } else {
      Value operands[64];
      const Value *data = gather(gate, faulty_, operands);
      std::copy(data, data + gate.inputs.size(), operands);
      operands[fault.input] = forced;
      start = evaluate(gate.kind, operands, gate.inputs.size());
    }
    Word detected = 0;
    if (start != good_[fault.gate]) {
      set(fault.gate, start);
      while (!queue_.empty()) {
        int rank = queue_.top();
        queue_.pop();
        int g = net_.order[rank];
        queued_[g] = 0;
        Value operands[64];
        const Gate &user = net_.gates[g];
        const Value *data = gather(user, faulty_, operands);
        Value value = evaluate(user.kind, data, user.inputs.size());
        if (value != faulty_[g]) set(g, value);
      }
      for (int g : touched_) {
        if (!net_.is_output[g]) continue;
        Word hit = ((good_[g].one & faulty_[g].zero) | (good_[g].zero & faulty_[g].one)) & mask;
        detected |= hit;
        if (seen && hit) seen->push_back({g, hit});
      }
    }
    return detected & mask;
  }

  void restore() {
    for (int g : touched_) {
      faulty_[g] = good_[g];
      touched_flag_[g] = 0;
    }
    touched_.clear();
  }

  bool differs(int gate, Word bit) const {
    return ((good_[gate].one ^ faulty_[gate].one) | (good_[gate].zero ^ faulty_[gate].zero)) & bit;
  }

 private:
  const Value *gather(const Gate &gate, const std::vector<Value> &values, Value *operands) const {
    size_t count = gate.inputs.size();
    if (count > 64) fail("gate with more than 64 inputs");
    for (size_t i = 0; i < count; i++) operands[i] = values[gate.inputs[i]];
    return operands;
  }

  void set(int g, const Value &value) {
    faulty_[g] = value;
    if (!touched_flag_[g]) {
      touched_flag_[g] = 1;
      touched_.push_back(g);
    }
    for (int user : net_.users[g]) {
      if (!queued_[user]) {
        queued_[user] = 1;
        queue_.push(net_.rank[user]);
      }
    }
  }

  const Network &net_;
  std::vector<Value> good_;
  std::vector<Value> faulty_;
  std::vector<char> touched_flag_;
  std::vector<int> touched_;
  std::vector<char> queued_;
  std::priority_queue<int, std::vector<int>, std::greater<int>> queue_;
};

// Drop the faults that quaigh drops as covered by another fault, by its own rules
static std::vector<Fault> unique_faults(const Network &net, const std::vector<Fault> &faults) {
  std::vector<int> usage(net.gates.size(), 0);
  for (size_t g = 0; g < net.gates.size(); g++)
    for (int input : net.gates[g].inputs)
      if (net.gates[input].kind == INPUT || net.gates[input].kind == ZERO || net.gates[input].kind == ONE) continue;
      else usage[input]++;
  for (int output : net.outputs)
    if (net.gates[output].kind != INPUT) usage[output]++;
  auto single = [&](int signal) {
    Kind kind = net.gates[signal].kind;
    return kind != INPUT && kind != ZERO && kind != ONE && usage[signal] <= 1;
  };
  auto key = [](int gate, int input, bool value) { return (int64_t(gate) << 8 | (input + 1)) << 1 | value; };
  std::unordered_set<int64_t> dropped;
  for (size_t g = 0; g < net.gates.size(); g++) {
    const Gate &gate = net.gates[g];
    if (gate.kind == INPUT || gate.kind == ZERO || gate.kind == ONE) continue;
    bool xor_like = gate.kind == XOR || gate.kind == XNOR;
    bool buf_like = gate.kind == BUF || gate.kind == NOT;
    bool and_like = gate.kind == AND || gate.kind == NAND || gate.kind == OR || gate.kind == NOR;
    bool inverted_inputs = gate.kind == OR || gate.kind == NOR;
    for (size_t k = 0; k < gate.inputs.size(); k++) {
      int signal = gate.inputs[k];
      for (bool value : {false, true}) {
        if (single(signal)) dropped.insert(key(g, k, value));
        if (xor_like || buf_like) {
          dropped.insert(key(g, k, value));
          if (single(signal)) dropped.insert(key(signal, -1, value));
        }
        if (and_like && value == inverted_inputs) {
          dropped.insert(key(g, k, value));
          if (single(signal)) dropped.insert(key(signal, -1, value));
        }
      }
    }
  }
  std::vector<Fault> kept;
  for (const Fault &fault : faults)
    if (!dropped.count(key(fault.gate, fault.input, fault.value))) kept.push_back(fault);
  return kept;
}

static std::vector<std::string> read_patterns(const std::string &path, size_t width) {
  std::ifstream file(path);
  if (!file) fail("cannot read " + path);
  std::vector<std::string> patterns;
  std::string line;
  while (std::getline(file, line)) {
    line = trim(line);
    if (line.empty() || line[0] == '*') continue;
    size_t colon = line.find(':');
    std::string bits = trim(colon == std::string::npos ? line : line.substr(colon + 1));
    if (bits.find(' ') != std::string::npos) fail(path + ": pattern with more than one time step");
    if (bits.size() != width)
      fail(path + ": pattern " + std::to_string(patterns.size() + 1) + " has " + std::to_string(bits.size()) +
           " bits, the network has " + std::to_string(width) + " inputs");
    for (char c : bits)
      if (c != '0' && c != '1') fail(path + ": unexpected character in a pattern");
    patterns.push_back(bits);
  }
  return patterns;
}

static std::vector<std::string> read_names(const std::string &path) {
  std::ifstream file(path);
  if (!file) fail("cannot read " + path);
  std::vector<std::string> names;
  std::string line;
  while (std::getline(file, line)) {
    line = trim(line);
    if (!line.empty() && line[0] != '#') names.push_back(line);
  }
  return names;
}

// Known inputs in the fan-in of each output, as bit sets over the input positions
struct Cones {
  size_t words = 0;
  std::vector<int> of_gate;
  std::vector<int> gate;
  std::vector<std::vector<Word>> bits;
  std::vector<int> size;
};

static Cones output_cones(const Network &net, const std::vector<char> &unknown) {
  Cones cones;
  cones.words = (net.inputs.size() + 63) / 64;
  cones.of_gate.assign(net.gates.size(), -1);
  std::vector<int> position(net.gates.size(), -1);
  for (size_t i = 0; i < net.inputs.size(); i++) position[net.inputs[i]] = i;
  std::vector<int> stamp(net.gates.size(), -1);
  std::vector<int> stack;
  for (int output : net.outputs) {
    if (cones.of_gate[output] >= 0) continue;
    int index = cones.bits.size();
    cones.of_gate[output] = index;
    std::vector<Word> bits(cones.words, 0);
    int count = 0;
    stack.assign(1, output);
    stamp[output] = index;
    while (!stack.empty()) {
      int g = stack.back();
      stack.pop_back();
      int p = position[g];
      if (p >= 0 && !unknown[p]) {
        bits[p / 64] |= Word(1) << (p % 64);
        count++;
      }
      for (int input : net.gates[g].inputs) {
        if (stamp[input] == index) continue;
        stamp[input] = index;
        stack.push_back(input);
      }
    }
    cones.gate.push_back(output);
    cones.bits.push_back(std::move(bits));
    cones.size.push_back(count);
  }
  return cones;
}

// splitmix64, so that the fill is the same with every compiler and library
struct Fill {
  uint64_t state;
  explicit Fill(uint64_t seed) : state(seed) {}
  uint64_t next() {
    uint64_t z = (state += 0x9e3779b97f4a7c15ULL);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
    return z ^ (z >> 31);
  }
};

struct Cube {
  std::vector<Word> care;
  std::vector<Word> value;
  size_t count = 0;
  std::vector<int> parents;
};

static void usage() {
  std::cout << "usage: fault_sim BENCH PATTERNS [--quaigh [--unique]] [--faults FILE --result FILE] [--unknown FILE]"
               " [--responses FILE] [--compact FILE [--kept-result FILE]] [--merge FILE [--care cone|justified]"
               " [--seed N] [--cubes FILE]]\n";
  std::exit(2);
}

int main(int argc, char **argv) {
  if (argc < 3) usage();
  std::string bench = argv[1], pattern_path = argv[2];
  std::string fault_path, result_path, unknown_path, response_path, compact_path, kept_result_path, merge_path,
      cube_path, care_mode = "justified";
  uint64_t seed = 1;
  bool quaigh = false, unique = false;
  for (int i = 3; i < argc; i++) {
    std::string option = argv[i];
    auto next = [&]() -> std::string {
      if (i + 1 >= argc) usage();
      return argv[++i];
    };
    if (option == "--quaigh") quaigh = true;
    else if (option == "--unique") unique = true;
    else if (option == "--faults") fault_path = next();
    else if (option == "--result") result_path = next();
    else if (option == "--unknown") unknown_path = next();
    else if (option == "--responses") response_path = next();
    else if (option == "--compact") compact_path = next();
    else if (option == "--kept-result") kept_result_path = next();
    else if (option == "--merge") merge_path = next();
    else if (option == "--care") care_mode = next();
    else if (option == "--cubes") cube_path = next();
    else if (option == "--seed") seed = std::stoull(next());
    else usage();
  }
  bool merging = !merge_path.empty();
  if (care_mode != "cone" && care_mode != "justified") fail("--care takes cone or justified");
  if (!kept_result_path.empty() && compact_path.empty()) fail("--kept-result needs --compact");
  if (merging && quaigh) fail("--merge works on the output faults of --faults, not on quaigh's fault list");

  Network net = read_bench(bench);
  std::vector<std::string> patterns = read_patterns(pattern_path, net.inputs.size());
  std::cout << "fault-sim: " << bench << ": " << net.inputs.size() << " inputs, " << net.outputs.size() << " outputs, "
            << net.gates.size() - net.inputs.size() << " gates; " << patterns.size() << " patterns" << std::endl;

  // Inputs that are unknown to the tester whatever the pattern says
  std::vector<char> unknown(net.inputs.size(), 0);
  if (!unknown_path.empty()) {
    std::unordered_map<int, size_t> position;
    for (size_t i = 0; i < net.inputs.size(); i++) position[net.inputs[i]] = i;
    size_t count = 0;
    for (auto &name : read_names(unknown_path)) {
      auto found = net.index.find(name);
      if (found == net.index.end() || !position.count(found->second)) continue;
      unknown[position[found->second]] = 1;
      count++;
    }
    std::cout << "fault-sim: " << count << " inputs held unknown" << std::endl;
  }

  // Faults: quaigh's own list, or output faults of named gates
  std::vector<Fault> faults;
  if (quaigh) {
    for (size_t g = 0; g < net.gates.size(); g++) {
      if (net.gates[g].kind == INPUT || net.gates[g].kind == ZERO || net.gates[g].kind == ONE) continue;
      for (bool value : {false, true}) faults.push_back({int(g), -1, value});
      for (size_t k = 0; k < net.gates[g].inputs.size(); k++)
        for (bool value : {false, true}) faults.push_back({int(g), int(k), value});
    }
    if (unique) faults = unique_faults(net, faults);
  } else if (!fault_path.empty()) {
    for (auto &line : read_names(fault_path)) {
      std::istringstream stream(line);
      std::string name;
      int value;
      if (!(stream >> name >> value) || (value != 0 && value != 1)) fail(fault_path + ": unparsed line '" + line + "'");
      auto found = net.index.find(name);
      if (found == net.index.end()) fail(fault_path + ": no gate " + name);
      faults.push_back({found->second, -1, value == 1});
    }
  }
  std::cout << "fault-sim: " << faults.size() << " faults, " << (unknown_path.empty() ? "two" : "three")
            << "-valued, no fault dropping" << std::endl;

  Simulator simulator(net);
  size_t blocks = (patterns.size() + 63) / 64;

  // Load one block of 64 patterns, or of their care bits alone, with the unknown inputs at X
  auto load_block = [&](size_t block, Word &mask, const std::vector<Cube> *cubes) {
    size_t base = block * 64, count = std::min<size_t>(64, patterns.size() - base);
    mask = count == 64 ? ~Word(0) : ((Word(1) << count) - 1);
    std::vector<Value> inputs(net.inputs.size(), Value{0, 0});
    for (size_t i = 0; i < net.inputs.size(); i++) {
      if (unknown[i]) continue;
      Word one = 0, known = mask;
      for (size_t p = 0; p < count; p++) {
        if (patterns[base + p][i] == '1') one |= Word(1) << p;
        if (cubes) {
          const std::vector<Word> &care = (*cubes)[base + p].care;
          if (care.empty() || !(care[i / 64] >> (i % 64) & 1)) known &= ~(Word(1) << p);
        }
      }
      inputs[i] = {one & known, ~one & known};
    }
    simulator.run_good(inputs);
    return count;
  };

  std::vector<long> detections(faults.size(), 0);
  std::vector<long> first(faults.size(), -1);
  std::ofstream responses;
  if (!response_path.empty()) responses.open(response_path);
  std::vector<std::vector<Word>> fault_bits;
  if (!compact_path.empty() || merging) fault_bits.assign(faults.size(), std::vector<Word>(blocks, 0));
  for (size_t block = 0; block < blocks; block++) {
    size_t base = block * 64;
    Word mask;
    size_t count = load_block(block, mask, nullptr);
    if (responses.is_open()) {
      for (size_t p = 0; p < count; p++) {
        std::string text;
        text.reserve(net.outputs.size());
        for (int output : net.outputs) {
          const Value &value = simulator.good(output);
          text += (value.one >> p & 1) ? '1' : (value.zero >> p & 1) ? '0' : 'X';
        }
        responses << base + p + 1 << ": " << text << "\n";
      }
    }
    for (size_t f = 0; f < faults.size(); f++) {
      Word hit = simulator.detect(faults[f], mask);
      if (!hit) continue;
      detections[f] += __builtin_popcountll(hit);
      if (first[f] < 0) first[f] = base + __builtin_ctzll(hit);
      if (!fault_bits.empty()) fault_bits[f][block] = hit;
    }
    std::cout << "fault-sim: block " << block + 1 << " of " << blocks << std::endl;
  }

  size_t detected = 0;
  for (long count : detections) detected += count > 0;
  std::cout << "fault-sim: detected " << detected << " of " << faults.size() << " faults" << std::endl;

  auto write_result = [&](const std::string &path, const std::vector<long> &counts, const std::vector<long> &firsts) {
    std::ofstream out(path);
    out << "# gate value detections first_pattern, written by scripts/atpg/fault_sim\n";
    for (size_t f = 0; f < faults.size(); f++) {
      out << net.names[faults[f].gate] << " " << faults[f].value << " " << counts[f] << " ";
      if (firsts[f] < 0) out << "-\n";
      else out << firsts[f] << "\n";
    }
  };
  if (!result_path.empty()) write_result(result_path, detections, first);
  if (compact_path.empty() && !merging) return 0;

  // Keep the pattern that detects most of the faults still open, until every detected fault is covered
  std::vector<std::vector<int>> by_pattern(patterns.size());
  std::vector<std::vector<int>> by_fault(faults.size());
  for (size_t f = 0; f < faults.size(); f++) {
    for (size_t block = 0; block < blocks; block++) {
      for (Word bits = fault_bits[f][block]; bits; bits &= bits - 1) {
        int p = block * 64 + __builtin_ctzll(bits);
        by_pattern[p].push_back(f);
        by_fault[f].push_back(p);
      }
    }
    std::vector<Word>().swap(fault_bits[f]);
  }
  std::vector<long> gain(patterns.size());
  for (size_t p = 0; p < patterns.size(); p++) gain[p] = by_pattern[p].size();
  std::vector<int> covered_by(faults.size(), -1);
  std::vector<int> kept;
  while (true) {
    size_t best = 0;
    for (size_t p = 1; p < patterns.size(); p++)
      if (gain[p] > gain[best]) best = p;
    if (patterns.empty() || gain[best] == 0) break;
    kept.push_back(best);
    for (int f : by_pattern[best]) {
      if (covered_by[f] >= 0) continue;
      covered_by[f] = best;
      for (int p : by_fault[f]) gain[p]--;
    }
  }
  std::sort(kept.begin(), kept.end());
  std::cout << "fault-sim: kept " << kept.size() << " of " << patterns.size() << " patterns" << std::endl;
  if (!compact_path.empty()) {
    std::ofstream out(compact_path);
    for (int p : kept) out << p << "\n";
  }

  // Grade of the kept patterns alone, for their multiple-detection profile
  if (!kept_result_path.empty()) {
    std::vector<long> kept_counts(faults.size(), 0), kept_first(faults.size(), -1);
    std::vector<long> renumber(patterns.size(), -1);
    for (size_t k = 0; k < kept.size(); k++) renumber[kept[k]] = k;
    for (size_t f = 0; f < faults.size(); f++) {
      for (int p : by_fault[f]) {
        if (renumber[p] < 0) continue;
        kept_counts[f]++;
        if (kept_first[f] < 0 || renumber[p] < kept_first[f]) kept_first[f] = renumber[p];
      }
    }
    write_result(kept_result_path, kept_counts, kept_first);
  }
  if (!merging) return 0;
  std::vector<std::vector<int>>().swap(by_pattern);
  std::vector<std::vector<int>>().swap(by_fault);

  // Faults that each kept pattern must keep: those that the cover took from it
  Cones cones = output_cones(net, unknown);
  size_t words = cones.words;
  long cone_total = 0;
  for (int size : cones.size) cone_total += size;
  std::cout << "fault-sim: " << cones.size.size() << " output cones, " << cone_total / std::max<size_t>(1, cones.size.size())
            << " known inputs in the mean cone" << std::endl;
  std::vector<std::vector<int>> kept_by_pattern(patterns.size());
  for (size_t f = 0; f < faults.size(); f++)
    if (covered_by[f] >= 0) kept_by_pattern[covered_by[f]].push_back(f);
  auto block_used = [&](size_t block) {
    for (size_t p = block * 64; p < std::min(patterns.size(), block * 64 + 64); p++)
      if (!kept_by_pattern[p].empty()) return true;
    return false;
  };
  std::vector<int> position(net.gates.size(), -1);
  for (size_t i = 0; i < net.inputs.size(); i++) position[net.inputs[i]] = i;

  // Choose for each fault the output with the smallest cone that sees it in its pattern
  std::vector<int> chosen(faults.size(), -1);
  std::vector<std::pair<int, Word>> seen;
  std::vector<Cube> cubes(patterns.size());
  std::vector<int> stamp(net.gates.size(), -1), region_stamp(net.gates.size(), -1);
  std::vector<int> region, walk, pending;
  int region_token = 0;
  for (size_t block = 0; block < blocks; block++) {
    if (!block_used(block)) continue;
    Word mask;
    load_block(block, mask, nullptr);
    for (size_t lane = 0; lane < 64 && block * 64 + lane < patterns.size(); lane++) {
      int p = block * 64 + lane;
      if (kept_by_pattern[p].empty()) continue;
      Word bit = Word(1) << lane;
      Cube &cube = cubes[p];
      cube.care.assign(words, 0);
      auto level = [&](int g) {
        const Value &v = simulator.good(g);
        return (v.one & bit) ? 1 : (v.zero & bit) ? 0 : -1;
      };
      pending.clear();
      for (int f : kept_by_pattern[p]) {
        seen.clear();
        simulator.propagate(faults[f], mask, &seen);
        for (auto &item : seen) {
          if (!(item.second & bit)) continue;
          int cone = cones.of_gate[item.first];
          if (chosen[f] < 0 || cones.size[cone] < cones.size[chosen[f]]) chosen[f] = cone;
        }
        if (chosen[f] < 0) fail("pattern " + std::to_string(p) + " does not detect " + net.names[faults[f].gate]);
        if (care_mode == "cone") {
          simulator.restore();
          for (size_t w = 0; w < words; w++) cube.care[w] |= cones.bits[chosen[f]][w];
          continue;
        }

        // Take the gates that carry the fault effect to that output, and ask for the good value of their side inputs
        region_token++;
        int output = cones.gate[chosen[f]];
        region.assign(1, output);
        walk.assign(1, output);
        region_stamp[output] = region_token;
        while (!walk.empty()) {
          int g = walk.back();
          walk.pop_back();
          if (g == faults[f].gate) continue;
          for (int input : net.gates[g].inputs) {
            if (region_stamp[input] == region_token || !simulator.differs(input, bit)) continue;
            region_stamp[input] = region_token;
            region.push_back(input);
            walk.push_back(input);
          }
        }
        for (int g : region) {
          if (g == faults[f].gate) continue;
          const Gate &gate = net.gates[g];
          auto inside = [&](int k) { return region_stamp[gate.inputs[k]] == region_token; };
          if (gate.kind == MUX) {
            int select = inside(0) ? -1 : level(gate.inputs[0]);
            if (!inside(0)) pending.push_back(gate.inputs[0]);
            if (!inside(1) && select != 0) pending.push_back(gate.inputs[1]);
            if (!inside(2) && select != 1) pending.push_back(gate.inputs[2]);
            continue;
          }
          for (size_t k = 0; k < gate.inputs.size(); k++)
            if (!inside(k)) pending.push_back(gate.inputs[k]);
        }
        simulator.restore();
        pending.push_back(faults[f].gate);
      }

      // Justify each asked value back to the inputs, through one controlling input where there is one
      while (!pending.empty()) {
        int g = pending.back();
        pending.pop_back();
        if (stamp[g] == p) continue;
        stamp[g] = p;
        const Gate &gate = net.gates[g];
        int value = level(g);
        if (gate.kind == INPUT) {
          if (position[g] >= 0 && !unknown[position[g]]) cube.care[position[g] / 64] |= Word(1) << (position[g] % 64);
          continue;
        }
        if (value < 0 || gate.kind == ZERO || gate.kind == ONE) continue;
        if (gate.kind == AND || gate.kind == NAND || gate.kind == OR || gate.kind == NOR) {
          int control = (gate.kind == AND || gate.kind == NAND) ? 0 : 1;
          int inverted = (gate.kind == NAND || gate.kind == NOR) ? 1 : 0;
          if ((value ^ inverted) == control) {
            int pick = -1;
            for (int input : gate.inputs) {
              if (level(input) != control) continue;
              if (pick < 0 || (stamp[input] == p && stamp[pick] != p)) pick = input;
            }
            if (pick >= 0) {
              pending.push_back(pick);
              continue;
            }
          }
        }
        if (gate.kind == MUX) {
          int select = level(gate.inputs[0]);
          if (select >= 0) pending.push_back(gate.inputs[0]);
          if (select != 0) pending.push_back(gate.inputs[1]);
          if (select != 1) pending.push_back(gate.inputs[2]);
          continue;
        }
        for (int input : gate.inputs) pending.push_back(input);
      }
    }
  }

  // Simulate each cube with every other input at X, and give a fault that it loses the whole cone of its output
  if (care_mode == "justified") {
    size_t widened = 0, checked = 0;
    for (size_t block = 0; block < blocks; block++) {
      if (!block_used(block)) continue;
      Word mask;
      size_t count = load_block(block, mask, &cubes);
      for (size_t lane = 0; lane < count; lane++) {
        for (int f : kept_by_pattern[block * 64 + lane]) {
          checked++;
          if (simulator.detect(faults[f], mask) >> lane & 1) continue;
          for (size_t w = 0; w < words; w++) cubes[block * 64 + lane].care[w] |= cones.bits[chosen[f]][w];
          widened++;
        }
      }
    }
    std::cout << "fault-sim: " << checked - widened << " of " << checked << " kept faults detected by their justified care "
              << "bits, " << widened << " given their whole cone" << std::endl;
  }

  // Merge each cube into the first merged cube that it agrees with, the largest cubes first
  std::vector<int> order;
  size_t care_total = 0, known = 0;
  for (char flag : unknown) known += !flag;
  for (size_t p = 0; p < patterns.size(); p++) {
    Cube &cube = cubes[p];
    if (cube.care.empty()) continue;
    cube.value.assign(words, 0);
    for (size_t i = 0; i < net.inputs.size(); i++)
      if (patterns[p][i] == '1') cube.value[i / 64] |= Word(1) << (i % 64);
    for (size_t w = 0; w < words; w++) {
      cube.value[w] &= cube.care[w];
      cube.count += __builtin_popcountll(cube.care[w]);
    }
    care_total += cube.count;
    order.push_back(p);
  }
  std::cout << "fault-sim: " << order.size() << " cubes, " << std::fixed << std::setprecision(2)
            << (order.empty() ? 0.0 : 100.0 * care_total / (double(order.size()) * known)) << "% care bits" << std::endl;
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return cubes[a].count > cubes[b].count; });
  std::vector<Cube> merged;
  for (int p : order) {
    const Cube &cube = cubes[p];
    Cube *target = nullptr;
    for (Cube &candidate : merged) {
      bool clash = false;
      for (size_t w = 0; w < words && !clash; w++)
        clash = (candidate.care[w] & cube.care[w] & (candidate.value[w] ^ cube.value[w])) != 0;
      if (!clash) {
        target = &candidate;
        break;
      }
    }
    if (!target) {
      merged.push_back(cube);
      merged.back().parents.assign(1, p);
      continue;
    }
    for (size_t w = 0; w < words; w++) {
      target->value[w] |= cube.value[w];
      target->care[w] |= cube.care[w];
    }
    target->parents.push_back(p);
  }

  // Fill the other known inputs from the seed, and the unknown ones with 0
  Fill fill(seed);
  std::ofstream out(merge_path);
  out << "* Merged patterns written by scripts/atpg/fault_sim\n";
  std::ofstream cube_out;
  if (!cube_path.empty()) {
    cube_out.open(cube_path);
    cube_out << "# merged pattern: the patterns merged into it, then its care bits (X for the others)\n";
  }
  size_t merged_care = 0;
  for (size_t m = 0; m < merged.size(); m++) {
    const Cube &cube = merged[m];
    std::string bits(net.inputs.size(), '0'), text(net.inputs.size(), 'X');
    Word draw = 0;
    for (size_t i = 0; i < net.inputs.size(); i++) {
      if (i % 64 == 0) draw = fill.next();
      if (cube.care[i / 64] >> (i % 64) & 1) {
        bits[i] = (cube.value[i / 64] >> (i % 64) & 1) ? '1' : '0';
        text[i] = bits[i];
        merged_care++;
      } else if (!unknown[i]) {
        bits[i] = (draw >> (i % 64) & 1) ? '1' : '0';
      }
    }
    out << m + 1 << ": " << bits << "\n";
    if (cube_out.is_open()) {
      cube_out << m + 1 << ":";
      for (int p : cube.parents) cube_out << " " << p;
      cube_out << "\n" << text << "\n";
    }
  }
  std::cout << "fault-sim: merged " << order.size() << " cubes into " << merged.size() << " patterns, "
            << (merged.empty() ? 0.0 : 100.0 * merged_care / (double(merged.size()) * known)) << "% care bits" << std::endl;
  return 0;
}
