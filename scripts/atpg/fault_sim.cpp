// Three-valued stuck-at fault simulator

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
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
  Word detect(const Fault &fault, Word mask) {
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
        if (net_.is_output[g])
          detected |= (good_[g].one & faulty_[g].zero) | (good_[g].zero & faulty_[g].one);
      }
    }
    for (int g : touched_) {
      faulty_[g] = good_[g];
      touched_flag_[g] = 0;
    }
    touched_.clear();
    return detected & mask;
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

static void usage() {
  std::cout << "usage: fault_sim BENCH PATTERNS [--quaigh [--unique]] [--faults FILE --result FILE] [--unknown FILE]"
               " [--responses FILE] [--compact FILE]\n";
  std::exit(2);
}

int main(int argc, char **argv) {
  if (argc < 3) usage();
  std::string bench = argv[1], pattern_path = argv[2];
  std::string fault_path, result_path, unknown_path, response_path, compact_path;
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
    else usage();
  }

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

  std::vector<long> detections(faults.size(), 0);
  std::vector<long> first(faults.size(), -1);
  std::ofstream responses;
  if (!response_path.empty()) responses.open(response_path);
  Simulator simulator(net);
  size_t blocks = (patterns.size() + 63) / 64;
  std::vector<Word> matrix_row(blocks, 0);
  std::vector<std::vector<Word>> fault_bits;
  if (!compact_path.empty()) fault_bits.assign(faults.size(), std::vector<Word>(blocks, 0));
  for (size_t block = 0; block < blocks; block++) {
    size_t base = block * 64, count = std::min<size_t>(64, patterns.size() - base);
    Word mask = count == 64 ? ~Word(0) : ((Word(1) << count) - 1);
    std::vector<Value> inputs(net.inputs.size(), Value{0, 0});
    for (size_t i = 0; i < net.inputs.size(); i++) {
      if (unknown[i]) continue;
      Word one = 0;
      for (size_t p = 0; p < count; p++)
        if (patterns[base + p][i] == '1') one |= Word(1) << p;
      inputs[i] = {one, ~one & mask};
    }
    simulator.run_good(inputs);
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

  if (!result_path.empty()) {
    std::ofstream out(result_path);
    out << "# gate value detections first_pattern, written by scripts/atpg/fault_sim\n";
    for (size_t f = 0; f < faults.size(); f++) {
      out << net.names[faults[f].gate] << " " << faults[f].value << " " << detections[f] << " ";
      if (first[f] < 0) out << "-\n";
      else out << first[f] << "\n";
    }
  }

  // Keep the pattern that detects most of the faults still open, until every detected fault is covered
  if (!compact_path.empty()) {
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
    std::vector<char> covered(faults.size(), 0);
    std::vector<int> kept;
    while (true) {
      size_t best = 0;
      for (size_t p = 1; p < patterns.size(); p++)
        if (gain[p] > gain[best]) best = p;
      if (patterns.empty() || gain[best] == 0) break;
      kept.push_back(best);
      for (int f : by_pattern[best]) {
        if (covered[f]) continue;
        covered[f] = 1;
        for (int p : by_fault[f]) gain[p]--;
      }
    }
    std::sort(kept.begin(), kept.end());
    std::ofstream out(compact_path);
    for (int p : kept) out << p << "\n";
    std::cout << "fault-sim: kept " << kept.size() << " of " << patterns.size() << " patterns" << std::endl;
  }
  return 0;
}
