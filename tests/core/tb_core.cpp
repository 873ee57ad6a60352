// Core testbench: tf_core at full rate, checked bit for bit against the model
#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <memory>
#include <random>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vtb_core_top.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include "tf/model.h"

namespace {

constexpr int kCycles = 3;  // core cycles per crossing
constexpr uint64_t kNever = ~0ull;
constexpr int kHostTimeout = 200;
constexpr int kLatencyLimit = 40 * kCycles;  // widest latency the search tries
constexpr int kPadding = 12;                 // empty crossings after each stream file
constexpr int kDetailRing = 256;
constexpr int kHostPrintLimit = 50;

[[noreturn]] void fatal(const char *format, ...) {
  va_list args;
  va_start(args, format);
  std::printf("FATAL: ");
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
  std::fflush(stdout);
  std::exit(2);
}

bool parse_hex(const std::string &text, uint64_t &value, size_t max_digits) {
  if (text.empty() || text.size() > max_digits) return false;
  value = 0;
  for (char c : text) {
    int digit;
    if (c >= '0' && c <= '9') digit = c - '0';
    else if (c >= 'a' && c <= 'f') digit = c - 'a' + 10;
    else if (c >= 'A' && c <= 'F') digit = c - 'A' + 10;
    else return false;
    value = value * 16 + digit;
  }
  return true;
}

long parse_number(const std::string &option, const std::string &text) {
  char *end = nullptr;
  long value = std::strtol(text.c_str(), &end, 0);
  if (text.empty() || *end != '\0') fatal("%s: not a number: '%s'", option.c_str(), text.c_str());
  return value;
}

// options

struct Options {
  std::string tables;
  std::string model_tables;
  std::vector<std::string> streams;
  std::string coverage;
  uint64_t seed = 1;
  int readback = 256;
  int stress = 2000;
  bool host_traffic = false;
  int gap_min = 2, gap_max = 40;
  std::vector<long> core_resets;
  int latency = -1;
  int detail_limit = 20;
};

Options parse_options(int argc, char **argv) {
  Options options;
  for (int i = 1; i < argc; ++i) {
    std::string name = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) fatal("%s needs a value", name.c_str());
      return argv[++i];
    };
    if (name == "--tables") options.tables = value();
    else if (name == "--model-tables") options.model_tables = value();
    else if (name == "--stream") options.streams.push_back(value());
    else if (name == "--coverage") options.coverage = value();
    else if (name == "--seed") options.seed = parse_number(name, value());
    else if (name == "--readback") options.readback = parse_number(name, value());
    else if (name == "--stress") options.stress = parse_number(name, value());
    else if (name == "--host-traffic") options.host_traffic = true;
    else if (name == "--core-reset") options.core_resets.push_back(parse_number(name, value()));
    else if (name == "--latency") options.latency = parse_number(name, value());
    else if (name == "--detail-limit") options.detail_limit = parse_number(name, value());
    else if (name == "--resync-gap") {
      std::string text = value();
      size_t comma = text.find(',');
      if (comma == std::string::npos) fatal("--resync-gap wants MIN,MAX");
      options.gap_min = parse_number(name, text.substr(0, comma));
      options.gap_max = parse_number(name, text.substr(comma + 1));
      if (options.gap_min < 1 || options.gap_max < options.gap_min) fatal("bad --resync-gap");
    } else if (name[0] == '+') {
      continue;  // plusargs of the simulation
    } else {
      fatal("unknown option %s", name.c_str());
    }
  }
  if (options.tables.empty()) fatal("--tables DIR is required");
  if (options.streams.empty()) fatal("at least one --stream FILE is required");
  if (options.model_tables.empty()) options.model_tables = options.tables;
  std::sort(options.core_resets.begin(), options.core_resets.end());
  return options;
}

// crossing files
// Beside the model's C and R lines, a file may hold I lines in the format of C lines. An I
// line is the link ID crossing: it is driven with in_run low right before the next C line,
// which is the first released crossing, and the model never sees it. It may only open a
// file or follow an R line.

struct StreamLine {
  enum Kind { kCrossing, kIdCrossing, kResync, kEnd } kind = kEnd;
  uint32_t bx = 0;
  tf::LaneFrames frames;
  bool has_word = false;
  uint64_t word = 0;
  int line = 0;
};

class StreamReader {
 public:
  explicit StreamReader(const std::string &path) : path_(path), input_(path) {
    if (!input_) fatal("cannot open %s", path.c_str());
  }

  StreamLine next() {
    std::string text;
    while (std::getline(input_, text)) {
      ++line_;
      std::vector<std::string> tokens = split(text);
      if (tokens.empty() || tokens[0][0] == '#') continue;

      StreamLine result;
      result.line = line_;
      if (tokens[0] == "R" && tokens.size() == 1) {
        result.kind = StreamLine::kResync;
        return result;
      }
      if ((tokens[0] != "C" && tokens[0] != "I") || tokens.size() < 3) bad("unparsed line");
      result.kind = tokens[0] == "C" ? StreamLine::kCrossing : StreamLine::kIdCrossing;

      uint64_t value;
      if (!parse_hex(tokens[1], value, 8)) bad("bad bx");
      result.bx = value;
      if (!parse_hex(tokens[2], value, 7) || value >> tf::kLanes) bad("bad lane_up");
      result.frames.lane_up = value;

      // frames as 26 + 26 tokens of two digits, or two tokens of 52 digits
      std::vector<std::string> frames;
      size_t rest = tokens.size() - 3;
      size_t word_at;
      if (rest == 2 * tf::kLanes || rest == 2 * tf::kLanes + 1) {
        frames.assign(tokens.begin() + 3, tokens.begin() + 3 + 2 * tf::kLanes);
        word_at = 3 + 2 * tf::kLanes;
      } else if ((rest == 2 || rest == 3) && tokens[3].size() == 2 * tf::kLanes &&
                 tokens[4].size() == 2 * tf::kLanes) {
        for (int half = 0; half < 2; ++half)
          for (int lane = 0; lane < tf::kLanes; ++lane)
            frames.push_back(tokens[3 + half].substr(2 * lane, 2));
        word_at = 5;
      } else {
        bad("wrong number of fields");
      }
      for (int lane = 0; lane < tf::kLanes; ++lane) {
        if (!parse_hex(frames[lane], value, 2) || value > 0x7f) bad("bad frame 1");
        result.frames.frame1[lane] = value;
        if (!parse_hex(frames[tf::kLanes + lane], value, 2) || value > 0x7f) bad("bad frame 2");
        result.frames.frame2[lane] = value;
      }
      if (word_at < tokens.size()) {
        if (result.kind == StreamLine::kIdCrossing) bad("an ID crossing has no output word");
        if (!parse_hex(tokens[word_at], value, 15)) bad("bad output word");
        result.has_word = true;
        result.word = value;
      }
      return result;
    }
    if (input_.bad()) fatal("%s: read error", path_.c_str());
    return StreamLine{};
  }

 private:
  [[noreturn]] void bad(const char *what) { fatal("%s:%d: %s", path_.c_str(), line_, what); }

  static std::vector<std::string> split(const std::string &text) {
    std::vector<std::string> tokens;
    size_t at = 0;
    while (true) {
      at = text.find_first_not_of(" \t\r", at);
      if (at == std::string::npos) break;
      size_t end = text.find_first_of(" \t\r", at);
      tokens.push_back(text.substr(at, end == std::string::npos ? std::string::npos : end - at));
      if (end == std::string::npos) break;
      at = end;
    }
    return tokens;
  }

  std::string path_;
  std::ifstream input_;
  int line_ = 0;
};

// host address map of tf_pkg

constexpr uint32_t kRegionRegs = 0x00, kRegionLocal = 0x01, kRegionWindow = 0x02;
constexpr uint32_t kRegionRank = 0x03, kRegionSram = 0x04;
constexpr uint32_t kRegId = 0x000, kRegLaneEnable = 0x002, kRegBxnOffset = 0x003;
constexpr uint32_t kRegDtPhiScale = 0x010, kRegDtPhiOffset = 0x012;
constexpr uint32_t kRegDtBendScale = 0x014, kRegDtEta = 0x016;
constexpr uint32_t kRegBxMismatch = 0x020, kRegValidTrack = 0x030;
constexpr uint32_t kCoreId = 0x54460001;
constexpr int kRankCopies = tf::kStubs;  // one rank table copy per anchor, addr[14:11]
constexpr uint32_t kLaneMask = (1u << tf::kLanes) - 1;

uint32_t register_address(uint32_t reg) { return reg; }
uint32_t local_address(int table, int entry) { return kRegionLocal << 24 | table << 13 | entry; }
uint32_t window_address(int pair, int entry) { return kRegionWindow << 24 | pair << 10 | entry; }
uint32_t rank_address(int copy, int entry) { return kRegionRank << 24 | copy << 11 | entry; }
uint32_t sram_address(int station, int entry) { return kRegionSram << 24 | station << 19 | entry; }

const std::vector<uint32_t> kRegisters = {
    kRegId, kRegLaneEnable, kRegBxnOffset,
    kRegDtPhiScale, kRegDtPhiScale + 1, kRegDtPhiOffset, kRegDtPhiOffset + 1,
    kRegDtBendScale, kRegDtBendScale + 1, kRegDtEta, kRegDtEta + 1};

// The BX mismatch and valid track counters answer without an error, but their counts are not
// modelled here.
bool counter_register(uint32_t reg) {
  return (reg >= kRegBxMismatch && reg < kRegBxMismatch + tf::kStubs)
      || (reg >= kRegValidTrack && reg < kRegValidTrack + 3);
}

// value of a table entry or register as the host sees it; false for no such address
bool lookup(const tf::Tables &tables, uint32_t address, uint32_t &value) {
  uint32_t region = address >> 24;
  switch (region) {
    case kRegionRegs: {
      if (address & 0x00fff000) return false;
      uint32_t reg = address & 0xfff;
      int station = reg & 1;
      if (reg == kRegId) value = kCoreId;
      else if (reg == kRegLaneEnable) value = tables.lane_enable & kLaneMask;
      else if (reg == kRegBxnOffset) value = tables.bxn_offset & 3;
      else if ((reg & ~1u) == kRegDtPhiScale) value = tables.dt[station].phi_scale & 0xfff;
      else if ((reg & ~1u) == kRegDtPhiOffset) value = tables.dt[station].phi_offset & 0xfff;
      else if ((reg & ~1u) == kRegDtBendScale) value = tables.dt[station].bend_scale & 0x3f;
      else if ((reg & ~1u) == kRegDtEta)
        value = (tables.dt[station].coarse_eta & 3) << 6 | (tables.dt[station].eta & 0x3f);
      else return false;
      return true;
    }
    case kRegionLocal: {
      uint32_t table = address >> 13 & 7;
      if (address & 0x00ff0000 || table >= tf::kCscStubs) return false;
      value = tables.local[table][address & 0x1fff];
      return true;
    }
    case kRegionWindow: {
      uint32_t pair = address >> 10 & 0x3f;
      if (address & 0x00ff0000 || pair >= tf::kPairs) return false;
      value = tables.window[pair][address & 0x3ff];
      return true;
    }
    case kRegionRank: {
      uint32_t copy = address >> 11 & 15;
      if (address & 0x00ff8000 || copy >= kRankCopies) return false;
      value = tables.rank[address & 0x7ff];
      return true;
    }
    case kRegionSram: {
      uint32_t station = address >> 19 & 3;
      if (address & 0x00e00000 || station >= 3) return false;
      value = tables.sram[station][address & 0x7ffff];
      return true;
    }
    default:
      return false;
  }
}

void store(tf::Tables &tables, uint32_t address, uint32_t value) {
  uint32_t region = address >> 24;
  if (region == kRegionRegs) {
    uint32_t reg = address & 0xfff;
    int station = reg & 1;
    if (reg == kRegLaneEnable) tables.lane_enable = value & kLaneMask;
    else if (reg == kRegBxnOffset) tables.bxn_offset = value & 3;
    else if ((reg & ~1u) == kRegDtPhiScale) tables.dt[station].phi_scale = value & 0xfff;
    else if ((reg & ~1u) == kRegDtPhiOffset) tables.dt[station].phi_offset = value & 0xfff;
    else if ((reg & ~1u) == kRegDtBendScale) tables.dt[station].bend_scale = value & 0x3f;
    else if ((reg & ~1u) == kRegDtEta) {
      tables.dt[station].eta = value & 0x3f;
      tables.dt[station].coarse_eta = value >> 6 & 3;
    }
  } else if (region == kRegionLocal) {
    tables.local[address >> 13 & 7][address & 0x1fff] = value;
  } else if (region == kRegionWindow) {
    tables.window[address >> 10 & 0x3f][address & 0x3ff] = value;
  } else if (region == kRegionRank) {
    tables.rank[address & 0x7ff] = value;
  } else if (region == kRegionSram) {
    tables.sram[address >> 19 & 3][address & 0x7ffff] = value;
  }
}

std::string describe(uint32_t address) {
  char text[96];
  uint32_t region = address >> 24;
  if (region == kRegionLocal)
    std::snprintf(text, sizeof text, "local %u entry 0x%04x", address >> 13 & 7, address & 0x1fff);
  else if (region == kRegionWindow)
    std::snprintf(text, sizeof text, "window %u entry 0x%03x", address >> 10 & 0x3f, address & 0x3ff);
  else if (region == kRegionRank)
    std::snprintf(text, sizeof text, "rank copy %u entry 0x%03x", address >> 11 & 15, address & 0x7ff);
  else if (region == kRegionSram)
    std::snprintf(text, sizeof text, "sram %u entry 0x%05x", address >> 19 & 3, address & 0x7ffff);
  else if (region == kRegionRegs)
    std::snprintf(text, sizeof text, "register 0x%03x", address & 0xfff);
  else
    std::snprintf(text, sizeof text, "region 0x%02x", region);
  std::string result = text;
  char full[32];
  std::snprintf(full, sizeof full, " (0x%08x)", address);
  return result + full;
}

// output word

uint32_t field(uint64_t word, int low, int bits) { return word >> low & ((1u << bits) - 1); }
bool has_candidates(uint64_t word) { return field(word, 39, 21) != 0; }

std::string decode(uint64_t word) {
  char text[200];
  std::snprintf(text, sizeof text,
                "bxn %u err %u spare %u | rank %3u sign %u phi %2u eta %2u | rank %3u sign %u phi "
                "%2u eta %2u | rank %3u sign %u phi %2u eta %2u",
                field(word, 34, 2), field(word, 33, 1), field(word, 30, 3),
                field(word, 53, 7), field(word, 38, 1), field(word, 25, 5), field(word, 20, 5),
                field(word, 46, 7), field(word, 37, 1), field(word, 15, 5), field(word, 10, 5),
                field(word, 39, 7), field(word, 36, 1), field(word, 5, 5), field(word, 0, 5));
  return text;
}

void print_detail(const tf::CrossingDetail &detail) {
  std::string errors;
  for (int lane = 0; lane < tf::kLanes; ++lane)
    if (detail.lane_error[lane]) errors += " " + std::to_string(lane);
  std::printf("    model: lanes in error:%s\n", errors.empty() ? " none" : errors.c_str());
  for (int stub = 0; stub < tf::kStubs; ++stub) {
    const tf::Record &record = detail.record[stub];
    if (!record.present) continue;
    std::printf("    stub %d phi %4u eta %2u bend %3d quality %u coarse %u owner %u\n", stub,
                record.phi, record.eta, record.bend, record.quality, record.coarse_eta,
                detail.owner[stub]);
  }
  for (int anchor = 0; anchor < tf::kStubs; ++anchor) {
    const tf::Track &track = detail.track[anchor];
    const tf::Chain &chain = track.chosen();
    if (chain.pattern == 0) continue;
    std::string select;
    for (int station = 0; station < tf::kStations; ++station)
      select += chain.select[station] < 0 ? " -" : " " + std::to_string(chain.select[station]);
    std::printf("    anchor %d select [%s ] pattern 0x%02x index 0x%03x rank %u sign %u%s%s%s\n",
                anchor, select.c_str(), chain.pattern, chain.rank_index, chain.rank, chain.sign,
                track.chose_current ? " current" : "", track.vetoed ? " vetoed" : "",
                track.cancelled ? " cancelled" : "");
  }
  for (int index = 0; index < 3; ++index)
    if (detail.candidate[index].anchor >= 0)
      std::printf("    candidate %d from anchor %d\n", index, detail.candidate[index].anchor);
}

// pass and fail counts of one kind of check

struct Tally {
  long pass = 0, fail = 0;
};

// table entries the streams read, to keep concurrent host writes away from them

struct UsedEntries {
  std::array<std::vector<bool>, tf::kCscStubs> local;
  std::array<std::vector<bool>, 3> sram;
  std::array<std::vector<bool>, tf::kPairs> window;
  std::vector<bool> rank;

  UsedEntries() {
    for (auto &table : local) table.assign(tf::kLocalDepth, false);
    for (auto &table : sram) table.assign(tf::kSramDepth, false);
    for (auto &table : window) table.assign(tf::kWindowDepth, false);
    rank.assign(tf::kRankDepth, false);
  }

  void mark(const tf::Tables &tables, const tf::CrossingDetail &detail) {
    for (int stub = 0; stub < tf::kCscStubs; ++stub) {
      const tf::RawStub &raw = detail.raw[stub];
      if (!raw.present) continue;
      uint32_t index = raw.half_strip << 5 | raw.pattern << 1 | raw.lr_bend;
      local[stub][index] = true;
      uint32_t local_phi = tables.local[stub][index] >> 6 & 0x3ff;
      uint32_t address = (raw.wire_group >> 2 & 0x1f) << 14 | (raw.csc_id & 0xf) << 10 | local_phi;
      sram[stub / 2][address] = true;
    }
    for (int stub = 0; stub < tf::kStubs; ++stub) {
      if (!detail.record[stub].present) continue;
      int index = tf::window_index(detail.record[stub]);
      for (int k = 0; k < 4; ++k) {
        window[4 * stub + k][index] = true;
        window[4 * stub + k][512 + index] = true;
      }
    }
    for (const tf::Track &track : detail.track)
      for (const tf::Chain *chain : {&track.full, &track.current})
        if (__builtin_popcount(chain->pattern) >= 2) rank[chain->rank_index & 0x7ff] = true;
  }
};

// one crossing as driven

struct CrossingRecord {
  uint64_t slot0 = 0;
  uint64_t expected = 0;
  uint64_t drop = kNever;  // first cycle after slot 0 with in_run low
  long number = -1;
  uint32_t bx = 0;
  int file = -1;
  int line = 0;
  int segment = 0;
  bool running = false;
  bool seen = false;
  bool traffic = false;
};

struct Plan {
  bool running = false;
  tf::LaneFrames frames;
  uint32_t bx = 0;
  long number = -1;
  int file = -1;
  int line = 0;
};

enum class HostKind { kLoad, kReadBack, kStress, kTraffic, kAfterReset, kCut, kCount };
const char *kHostKindName[] = {"load", "read-back", "stress", "traffic", "after reset", "cut"};

struct HostRequest {
  HostKind kind = HostKind::kLoad;
  bool write = false;
  uint32_t address = 0;
  uint32_t data = 0;
  bool expect_error = false;
  bool check_data = false;
  bool fixed_expectation = false;  // expected value given, not taken from the tables
  uint32_t expected = 0;
  bool update_model = false;
};

class Bench {
 public:
  Bench(const Options &options, int argc, char **argv);
  int run();

 private:
  // clock and inputs
  void tick();
  void drive_crossing(const Plan &plan);
  void drive_idle(int crossings);
  void idle_until_host_quiet();
  void set_frames(const std::array<uint8_t, tf::kLanes> &frames);
  Plan idle_plan() const;
  void mark_drop(uint64_t cycle);

  // SRAM model
  void sram_drive();
  void sram_observe();

  // host agent
  void host_drive();
  void host_observe();
  void host_complete(bool error, uint32_t rdata);
  void host_failure(const HostRequest &request, const char *format, ...);
  HostRequest read_request(HostKind kind, uint32_t address);
  HostRequest write_request(HostKind kind, uint32_t address, uint32_t data);
  HostRequest probe_request();
  HostRequest traffic_request();
  uint32_t random_entry_address();
  bool unused_entry(uint32_t &address);

  // output check
  void output_observe();
  void fifo_observe();
  void check_output(uint64_t cycle, uint64_t word);
  void idle_output(uint64_t cycle, const char *what);
  void discover_latency();
  void latency_from_pattern();
  void adopt_latency(int latency, const char *how);
  void sweep_missing();
  void report_mismatch(size_t index, uint64_t word);
  void check_segment_latencies();

  // phases
  void load_tables();
  void read_back();
  void host_stress();
  void play(int file);
  void resync(int gap);
  void core_reset();
  void compute_used();

  const Options &options_;
  std::mt19937_64 random_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vtb_core_top> top_;
  uint64_t cycle_ = 0;

  tf::Tables shadow_;        // contents of the RTL's tables as written over the host bus
  tf::Tables model_tables_;  // tables of the scoreboard
  std::unique_ptr<tf::Model> model_;
  UsedEntries used_;

  // stream state
  Plan plan_;
  bool previous_run_ = false;
  uint64_t rst_fell_ = kNever;
  int rst_cycles_ = 0;
  bool rst_ = false;
  bool traffic_in_crossing_ = false;
  int segment_ = 0;
  long crossing_number_ = 0;
  uint32_t last_bx_ = 0;
  std::vector<CrossingRecord> records_;
  std::vector<tf::CrossingDetail> details_;
  std::vector<std::pair<uint64_t, uint64_t>> outputs_;  // every out_valid, cycle and word
  std::vector<size_t> segment_first_;                   // first running record of each segment

  // output check state
  static constexpr int kPatternWords = 32;
  int latency_ = -1;
  std::vector<int> latency_candidates_;
  long unmatched_words_ = 0;
  size_t sweep_ = 0;

  // SRAM model
  int read_latency_ = 0, write_delay_ = 0;
  std::array<std::vector<uint32_t>, 3> sram_;
  static constexpr int kSramRing = 32;
  std::array<std::array<uint32_t, 3>, kSramRing> sram_address_{};
  std::array<std::array<bool, 3>, kSramRing> sram_write_{};
  std::array<std::array<uint32_t, 3>, kSramRing> sram_read_{};

  // host agent state
  std::deque<HostRequest> host_queue_;
  HostRequest host_current_;
  bool host_busy_ = false;
  bool host_issue_now_ = false;
  uint64_t host_issue_cycle_ = 0;
  int host_wait_ = 0;
  int host_gap_min_ = 0, host_gap_max_ = 0;
  bool traffic_on_ = false;
  bool reset_after_issue_ = false;
  bool cut_open_ = false;
  int cut_dones_ = 0;
  int host_timeouts_ = 0;
  long first_cycle_accesses_ = 0;
  Tally probes_;
  std::vector<uint32_t> written_;  // entries written while running, read back later
  std::array<long, static_cast<int>(HostKind::kCount)> host_issued_{};
  std::array<Tally, static_cast<int>(HostKind::kCount)> host_tally_{};
  long host_printed_ = 0;
  std::array<long, 6> host_region_fails_{};

  // tallies
  Tally crossings_, segments_, protocol_, file_words_, fifo_words_;
  bool reset_seen_ = false, write_before_ = false;
  uint64_t next_before_ = 0;
  long idle_outputs_ = 0, inflight_present_ = 0, inflight_absent_ = 0, inflight_differ_ = 0, reset_outputs_ = 0;
  long traffic_crossings_ = 0, running_crossings_ = 0, id_crossings_ = 0;
  long mismatches_printed_ = 0;
  int core_resets_done_ = 0;
  size_t next_core_reset_ = 0;
};

Bench::Bench(const Options &options, int argc, char **argv)
    : options_(options), random_(options.seed), context_(new VerilatedContext) {
  context_->commandArgs(argc, argv);
  context_->randReset(2);
  context_->randSeed(static_cast<int>(options.seed & 0x7fffffff));
  top_.reset(new Vtb_core_top(context_.get(), "top"));

  shadow_.load(options.tables);
  model_tables_.load(options.model_tables);
  model_.reset(new tf::Model(model_tables_));
  details_.resize(kDetailRing);
  latency_ = options.latency;

  top_->clk = 0;
  top_->eval();
  read_latency_ = top_->sram_read_latency;
  write_delay_ = top_->sram_write_delay;
  if (write_delay_ < 1 || read_latency_ <= write_delay_ || read_latency_ >= kSramRing)
    fatal("SRAM timing of tf_pkg not handled: read %d, write %d", read_latency_, write_delay_);
  for (int station = 0; station < 3; ++station) {
    if (shadow_.sram[station].size() != static_cast<size_t>(tf::kSramDepth))
      fatal("SRAM image %d has %zu entries", station, shadow_.sram[station].size());
    sram_[station] = shadow_.sram[station];
  }
}

// clock and inputs

void Bench::tick() {
  top_->clk = 1;
  top_->eval();
  context_->timeInc(1);

  // inputs of this cycle
  bool rst_now = rst_cycles_ > 0;
  if (rst_now) --rst_cycles_;
  if (rst_ && !rst_now) rst_fell_ = cycle_;
  rst_ = rst_now;
  int slot = cycle_ % kCycles;
  bool run_now = plan_.running && !rst_now;
  if (previous_run_ && !run_now) mark_drop(cycle_);
  previous_run_ = run_now;

  top_->rst = rst_now;
  top_->in_run = run_now;
  top_->in_slot = slot;
  top_->in_lane_up = plan_.frames.lane_up & kLaneMask;
  if (slot == 0) {
    set_frames(plan_.frames.frame1);
    top_->in_bxn = plan_.bx & 3;
  } else if (slot == 1) {
    set_frames(plan_.frames.frame2);
    top_->in_bxn = random_() & 3;
  } else {
    std::array<uint8_t, tf::kLanes> junk;
    for (auto &frame : junk) frame = random_() & 0x7f;
    set_frames(junk);
    top_->in_bxn = random_() & 3;
  }
  host_drive();
  sram_drive();
  top_->eval();

  // outputs of this cycle
  sram_observe();
  host_observe();
  output_observe();
  fifo_observe();
  if (host_busy_) traffic_in_crossing_ = true;

  top_->clk = 0;
  top_->eval();
  context_->timeInc(1);
  ++cycle_;
}

void Bench::set_frames(const std::array<uint8_t, tf::kLanes> &frames) {
  for (int word = 0; word < 6; ++word) top_->in_frame[word] = 0;
  for (int lane = 0; lane < tf::kLanes; ++lane) {
    uint32_t bit = 7 * lane;
    uint64_t value = static_cast<uint64_t>(frames[lane] & 0x7f) << (bit % 32);
    top_->in_frame[bit / 32] |= static_cast<uint32_t>(value);
    if (bit % 32 > 25) top_->in_frame[bit / 32 + 1] |= static_cast<uint32_t>(value >> 32);
  }
}

Plan Bench::idle_plan() const {
  Plan plan;
  plan.frames.frame1.fill(tf::kIdleFrame1);
  plan.frames.frame2.fill(tf::kIdleFrame2);
  plan.frames.lane_up = 0;
  plan.bx = last_bx_;
  return plan;
}

void Bench::drive_crossing(const Plan &plan) {
  if (cycle_ % kCycles != 0) fatal("crossing starts off slot 0 at cycle %" PRIu64, cycle_);
  size_t index = records_.size();
  if (index != cycle_ / kCycles) fatal("record bookkeeping lost at cycle %" PRIu64, cycle_);

  CrossingRecord record;
  record.slot0 = cycle_;
  record.running = plan.running && !rst_ && rst_cycles_ == 0;
  record.number = plan.number;
  record.bx = plan.bx;
  record.file = plan.file;
  record.line = plan.line;
  record.segment = segment_;
  if (plan.running) {
    record.expected = model_->step(plan.frames, plan.bx);
    details_[index % kDetailRing] = model_->last();
    if (segment_first_.size() <= static_cast<size_t>(segment_)) segment_first_.resize(segment_ + 1, 0);
    if (segment_first_[segment_] == 0) segment_first_[segment_] = index;
  }
  records_.push_back(record);

  plan_ = plan;
  traffic_in_crossing_ = false;
  for (int slot = 0; slot < kCycles; ++slot) tick();
  records_[index].traffic = traffic_in_crossing_;
  if (plan.running) ++running_crossings_;
  sweep_missing();
}

void Bench::drive_idle(int crossings) {
  for (int i = 0; i < crossings; ++i) drive_crossing(idle_plan());
}

void Bench::idle_until_host_quiet() {
  while (host_busy_ || !host_queue_.empty() || rst_cycles_ > 0) drive_crossing(idle_plan());
}

void Bench::mark_drop(uint64_t cycle) {
  for (size_t i = records_.size(); i-- > 0;) {
    CrossingRecord &record = records_[i];
    if (record.slot0 >= cycle) continue;
    if (record.drop != kNever || !record.running) break;
    record.drop = cycle;
  }
}

// SRAM model: reads are taken SRAM_WRITE_DELAY cycles after their address, the cycle in
// which a write to the same address would land, so a read sees every earlier write and none
// issued after it, as in a no-bus-latency part

void Bench::sram_drive() {
  uint64_t data = 0;
  for (int station = 0; station < 3; ++station) {
    uint32_t value = random_() & 0x3ffff;
    if (cycle_ >= static_cast<uint64_t>(read_latency_)) {
      uint64_t address_cycle = cycle_ - read_latency_;
      if (!sram_write_[address_cycle % kSramRing][station])
        value = sram_read_[address_cycle % kSramRing][station];
    }
    data |= static_cast<uint64_t>(value) << (18 * station);
  }
  top_->sram_rdata = data;
}

void Bench::sram_observe() {
  uint64_t address = top_->sram_addr;
  uint64_t wdata = top_->sram_wdata;
  int slot = cycle_ % kSramRing;
  for (int station = 0; station < 3; ++station) {
    sram_address_[slot][station] = address >> (19 * station) & 0x7ffff;
    sram_write_[slot][station] = top_->sram_we >> station & 1;
    if (sram_write_[slot][station] && rst_) {
      ++protocol_.fail;
      std::printf("FAIL SRAM %d write during reset at cycle %" PRIu64 "\n", station, cycle_);
    }
    if (cycle_ < static_cast<uint64_t>(write_delay_)) continue;

    int earlier = (cycle_ - write_delay_) % kSramRing;
    uint32_t earlier_address = sram_address_[earlier][station];
    bool drive = top_->sram_drive >> station & 1;
    bool wrote = sram_write_[earlier][station];
    if (drive != wrote) {
      ++protocol_.fail;
      std::printf("FAIL SRAM %d drive %d at cycle %" PRIu64 " but write enable %d %d cycles before\n",
                  station, drive, cycle_, wrote, write_delay_);
    }
    if (wrote) {
      sram_[station][earlier_address] = wdata >> (18 * station) & 0x3ffff;
    } else {
      sram_read_[earlier][station] = sram_[station][earlier_address];
    }
  }
}

// host agent

HostRequest Bench::read_request(HostKind kind, uint32_t address) {
  HostRequest request;
  request.kind = kind;
  request.address = address;
  uint32_t value = 0;
  request.expect_error = !lookup(shadow_, address, value);
  request.check_data = !request.expect_error;
  request.expected = value;
  return request;
}

HostRequest Bench::write_request(HostKind kind, uint32_t address, uint32_t data) {
  HostRequest request;
  request.kind = kind;
  request.write = true;
  request.address = address;
  request.data = data;
  uint32_t value;
  request.expect_error = !lookup(shadow_, address, value);
  return request;
}

void Bench::host_drive() {
  host_issue_now_ = false;
  if (!host_busy_ && !rst_) {
    if (host_wait_ > 0) {
      --host_wait_;
    } else {
      if (host_queue_.empty() && traffic_on_) host_queue_.push_back(traffic_request());
      if (!host_queue_.empty()) {
        host_current_ = host_queue_.front();
        host_queue_.pop_front();

        // a read expects what the tables hold when it is issued
        uint32_t value = 0;
        if (!host_current_.write && !host_current_.fixed_expectation && lookup(shadow_, host_current_.address, value))
          host_current_.expected = value;
        host_busy_ = true;
        host_issue_now_ = true;
        host_issue_cycle_ = cycle_;
        cut_open_ = false;
        if (host_current_.kind == HostKind::kAfterReset && cycle_ == rst_fell_) ++first_cycle_accesses_;
        ++host_issued_[static_cast<int>(host_current_.kind)];
      }
    }
  }

  top_->host_valid = host_issue_now_;
  if (host_busy_) {
    top_->host_write = host_current_.write;
    top_->host_addr = host_current_.address;
    top_->host_wdata = host_current_.data;
  } else {
    // fields are free between requests
    top_->host_write = random_() & 1;
    top_->host_addr = random_();
    top_->host_wdata = random_();
  }
}

void Bench::host_failure(const HostRequest &request, const char *format, ...) {
  ++host_tally_[static_cast<int>(request.kind)].fail;
  ++host_region_fails_[std::min(request.address >> 24, 5u)];
  if (host_printed_++ >= kHostPrintLimit) return;
  char text[256];
  va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  std::printf("FAIL host %s %s %s at cycle %" PRIu64 ": %s\n", kHostKindName[static_cast<int>(request.kind)],
              request.write ? "write" : "read", describe(request.address).c_str(), cycle_, text);
}

void Bench::host_observe() {
  if (top_->host_done) {
    if (host_busy_) {
      host_complete(top_->host_error, top_->host_rdata);
    } else if (cut_open_ && rst_ && cut_dones_ == 0) {
      ++cut_dones_;
    } else {
      ++protocol_.fail;
      std::printf("FAIL host_done at cycle %" PRIu64 " with no request outstanding%s\n", cycle_,
                  cut_open_ ? " (after a request cut by reset)" : "");
    }
  }

  if (host_busy_ && rst_) {
    // a request cut by a reset may see one done before the reset takes hold, none after
    host_busy_ = false;
    cut_open_ = true;
    cut_dones_ = 0;
  } else if (host_busy_ && cycle_ - host_issue_cycle_ > kHostTimeout) {
    host_failure(host_current_, "no done within %d cycles", kHostTimeout);
    host_busy_ = false;
    if (++host_timeouts_ > 20) fatal("host bus does not answer");
  }

  if (reset_after_issue_ && host_issue_now_) {
    reset_after_issue_ = false;
    rst_cycles_ = 2 + random_() % 20;
  }
}

void Bench::host_complete(bool error, uint32_t rdata) {
  HostRequest request = host_current_;
  host_busy_ = false;
  host_timeouts_ = 0;
  host_wait_ = host_gap_min_ + (host_gap_max_ > host_gap_min_ ? random_() % (host_gap_max_ - host_gap_min_ + 1) : 0);
  Tally &tally = host_tally_[static_cast<int>(request.kind)];

  if (error != request.expect_error) {
    host_failure(request, "error %d, expected %d", error, request.expect_error);
    if (request.expect_error) ++probes_.fail;
    return;
  }
  if (request.expect_error) ++probes_.pass;
  if (!request.write && request.check_data && rdata != request.expected) {
    host_failure(request, "read 0x%08x, expected 0x%08x", rdata, request.expected);
    return;
  }
  ++tally.pass;
  if (request.write && !request.expect_error) {
    store(shadow_, request.address, request.data);
    if (request.update_model) store(model_tables_, request.address, request.data);
  }
}

uint32_t Bench::random_entry_address() {
  switch (random_() % 5) {
    case 0: return local_address(random_() % tf::kCscStubs, random_() % tf::kLocalDepth);
    case 1: return window_address(random_() % tf::kPairs, random_() % tf::kWindowDepth);
    case 2: return rank_address(random_() % kRankCopies, random_() % tf::kRankDepth);
    case 3: return sram_address(random_() % 3, random_() % tf::kSramDepth);
    default: return register_address(kRegisters[random_() % kRegisters.size()]);
  }
}

// an entry no stream crossing reads, tried at random
bool Bench::unused_entry(uint32_t &address) {
  for (int attempt = 0; attempt < 16; ++attempt) {
    int table;
    uint32_t entry;
    switch (random_() % 4) {
      case 0:
        table = random_() % tf::kCscStubs;
        entry = random_() % tf::kLocalDepth;
        if (used_.local[table][entry]) continue;
        address = local_address(table, entry);
        return true;
      case 1:
        table = random_() % tf::kPairs;
        entry = random_() % tf::kWindowDepth;
        if (used_.window[table][entry]) continue;
        address = window_address(table, entry);
        return true;
      case 2:
        entry = random_() % tf::kRankDepth;
        if (used_.rank[entry]) continue;
        address = rank_address(0, entry);
        return true;
      default:
        table = random_() % 3;
        entry = random_() % tf::kSramDepth;
        if (used_.sram[table][entry]) continue;
        address = sram_address(table, entry);
        return true;
    }
  }
  return false;
}

HostRequest Bench::probe_request() {
  uint32_t address;
  switch (random_() % 7) {
    case 0: {
      // regions no core unit owns
      uint32_t region;
      do region = random_() & 0xff;
      while (region <= kRegionSram);
      address = region << 24 | (random_() & 0xffffff);
      break;
    }
    case 1: {
      uint32_t reg, value;
      do reg = random_() & 0xfff;
      while (lookup(shadow_, reg, value) || counter_register(reg));
      address = reg;
      break;
    }
    case 2: address = (1 + random_() % 0xfff) << 12 | (random_() & 0xfff); break;
    case 3: address = kRegionLocal << 24 | (6 + random_() % 2) << 13 | (random_() & 0x1fff); break;
    case 4: address = kRegionWindow << 24 | (40 + random_() % 24) << 10 | (random_() & 0x3ff); break;
    case 5: address = kRegionRank << 24 | (kRankCopies + random_() % (16 - kRankCopies)) << 11 | (random_() & 0x7ff); break;
    default: address = kRegionSram << 24 | 3 << 19 | (random_() & 0x7ffff); break;
  }
  HostRequest request = random_() & 1 ? write_request(HostKind::kTraffic, address, random_())
                                      : read_request(HostKind::kTraffic, address);
  if (!request.expect_error) fatal("error probe 0x%08x is a valid address", address);
  return request;
}

HostRequest Bench::traffic_request() {
  int choice = random_() % 100;
  uint32_t address;
  if (choice < 35) return read_request(HostKind::kTraffic, random_entry_address());
  if (choice < 60 && unused_entry(address)) {
    uint32_t value;
    lookup(shadow_, address, value);
    uint32_t region = address >> 24;
    uint32_t mask = region == kRegionLocal ? 0xffff : region == kRegionRank ? 0x1ff : 0x3ffff;
    HostRequest request = write_request(HostKind::kTraffic, address, random_() & mask);
    request.update_model = true;
    written_.push_back(address);
    return request;
  }
  if (choice < 75 && !written_.empty()) {
    address = written_[random_() % written_.size()];
    if (address >> 24 == kRegionRank) address = rank_address(random_() % kRankCopies, address & 0x7ff);
    return read_request(HostKind::kTraffic, address);
  }
  if (choice < 90) return probe_request();
  address = register_address(kRegisters[random_() % kRegisters.size()]);
  if (address == kRegId || random_() % 2) return read_request(HostKind::kTraffic, address);
  uint32_t value;
  lookup(shadow_, address, value);
  return write_request(HostKind::kTraffic, address, value);
}

// output check

void Bench::output_observe() {
  if (!top_->out_valid) return;
  if (rst_) {
    ++reset_outputs_;
    return;
  }
  uint64_t word = top_->out_word;
  outputs_.push_back({cycle_, word});
  if (latency_ >= 0) {
    check_output(cycle_, word);
    return;
  }
  discover_latency();
  if (latency_ < 0 && has_candidates(word) && ++unmatched_words_ == kPatternWords) latency_from_pattern();
}

// out_write and out_next are out_valid and out_word a cycle early, from the first reset on,
// but for a word in a reset cycle
void Bench::fifo_observe() {
  if (reset_seen_) {
    bool valid = top_->out_valid;
    if (valid != write_before_ || (valid && top_->out_word != next_before_)) {
      if (++fifo_words_.fail <= 10)
        std::printf("FAIL cycle %" PRIu64 ": out_valid %d out_word 0x%015" PRIx64
                    " after out_write %d out_next 0x%015" PRIx64 "\n",
                    cycle_, valid, static_cast<uint64_t>(top_->out_word), write_before_, next_before_);
    } else if (valid) {
      ++fifo_words_.pass;
    }
  }
  reset_seen_ = reset_seen_ || rst_;
  // a word of a reset cycle is dropped by the output lanes and has no out_valid after it
  write_before_ = top_->out_write && !rst_;
  next_before_ = top_->out_next;
}

// The latency is the one that puts the first output words with candidates on crossings
// with the same expected word. Identical words in nearby crossings can leave several
// latencies, which later words narrow down.
void Bench::discover_latency() {
  const auto &[cycle, word] = outputs_.back();
  if (!has_candidates(word)) return;

  std::vector<int> fits;
  for (int latency = 1; latency <= kLatencyLimit && latency <= static_cast<int>(cycle); ++latency) {
    uint64_t slot0 = cycle - latency;
    if (slot0 % kCycles) continue;
    const CrossingRecord &record = records_[slot0 / kCycles];
    if (record.running && record.expected == word) fits.push_back(latency);
  }
  if (latency_candidates_.empty()) {
    latency_candidates_ = fits;
  } else {
    std::vector<int> both;
    std::set_intersection(latency_candidates_.begin(), latency_candidates_.end(), fits.begin(),
                          fits.end(), std::back_inserter(both));
    latency_candidates_ = both.empty() ? fits : both;
  }
  if (latency_candidates_.size() == 1) adopt_latency(latency_candidates_[0], "from equal words");
}

// When no output word equals its crossing's, the latency is the one under which the most
// outputs agree with their crossings in BXN and in having candidates at all.
void Bench::latency_from_pattern() {
  uint64_t first = kNever;
  for (const CrossingRecord &record : records_)
    if (record.running) {
      first = record.slot0;
      break;
    }
  int best = -1;
  long best_score = 0;
  for (int latency = 1; latency <= kLatencyLimit; ++latency) {
    long score = 0;
    for (const auto &[cycle, word] : outputs_) {
      if (cycle < first + latency) continue;
      if ((cycle - latency) % kCycles) {
        score = -1;
        break;
      }
      const CrossingRecord &record = records_[(cycle - latency) / kCycles];
      if (record.running && has_candidates(record.expected) == has_candidates(word) &&
          field(record.expected, 34, 2) == field(word, 34, 2))
        ++score;
    }
    if (score > best_score) {
      best = latency;
      best_score = score;
    }
  }
  if (best > 0) adopt_latency(best, "from the pattern of non-empty words, no word equal");
}

void Bench::adopt_latency(int latency, const char *how) {
  latency_ = latency;
  std::printf("latency %d core cycles from in_slot 0 to out_valid, %s, at cycle %" PRIu64 "\n", latency_, how,
              cycle_);
  for (const auto &[cycle, word] : outputs_) check_output(cycle, word);
}

void Bench::check_output(uint64_t cycle, uint64_t word) {
  if (cycle < static_cast<uint64_t>(latency_)) {
    idle_output(cycle, "before the first crossing");
    return;
  }
  if ((cycle - latency_) % kCycles) {
    ++protocol_.fail;
    std::printf("FAIL out_valid at cycle %" PRIu64 " lines up with no crossing\n", cycle);
    return;
  }
  size_t index = (cycle - latency_) / kCycles;
  CrossingRecord &record = records_[index];
  if (record.seen) {
    ++protocol_.fail;
    std::printf("FAIL second out_valid for crossing %ld at cycle %" PRIu64 "\n", record.number, cycle);
    return;
  }
  record.seen = true;

  if (!record.running) {
    idle_output(cycle, has_candidates(word) ? "for a crossing with in_run low, with candidates"
                                            : "for a crossing with in_run low");
    return;
  }
  if (cycle >= record.drop) {
    ++inflight_present_;
    if (word != record.expected) ++inflight_differ_;
    return;
  }
  if (word == record.expected) {
    ++crossings_.pass;
    if (record.traffic) ++traffic_crossings_;
  } else {
    ++crossings_.fail;
    report_mismatch(index, word);
  }
}

// Only crossings that entered with in_run have an output word.
void Bench::idle_output(uint64_t cycle, const char *what) {
  ++idle_outputs_;
  ++protocol_.fail;
  if (idle_outputs_ <= 10) std::printf("FAIL out_valid at cycle %" PRIu64 " %s\n", cycle, what);
}

void Bench::report_mismatch(size_t index, uint64_t word) {
  const CrossingRecord &record = records_[index];
  std::string where = record.file >= 0
                          ? options_.streams[record.file] + ":" + std::to_string(record.line)
                          : "padding";
  std::printf("MISMATCH crossing %ld (%s, bx 0x%03x, segment %d)\n", record.number, where.c_str(),
              record.bx, record.segment);
  std::printf("  expected 0x%015" PRIx64 "  %s\n", record.expected, decode(record.expected).c_str());
  std::printf("  actual   0x%015" PRIx64 "  %s\n", word, decode(word).c_str());
  if (mismatches_printed_++ < options_.detail_limit && records_.size() - index < kDetailRing)
    print_detail(details_[index % kDetailRing]);
}

void Bench::sweep_missing() {
  if (latency_ < 0) return;
  while (sweep_ < records_.size() && records_[sweep_].slot0 + latency_ < cycle_) {
    const CrossingRecord &record = records_[sweep_++];
    if (record.running && !record.seen && record.slot0 + latency_ >= record.drop) ++inflight_absent_;
    if (record.running && !record.seen && record.slot0 + latency_ < record.drop) {
      ++crossings_.fail;
      std::printf("MISSING output for crossing %ld (bx 0x%03x), due at cycle %" PRIu64 "\n",
                  record.number, record.bx, record.slot0 + latency_);
    }
  }
}

// each segment between resyncs: the first crossing with candidates that is not in flight at
// the next resync comes out at the latency
void Bench::check_segment_latencies() {
  if (latency_ < 0) return;
  for (size_t segment = 0; segment < segment_first_.size(); ++segment) {
    size_t index = segment_first_[segment];
    if (index == 0) continue;
    auto owed = [&](const CrossingRecord &record) {
      return record.running && has_candidates(record.expected) && record.slot0 + latency_ < record.drop;
    };
    while (index < records_.size() && records_[index].segment == static_cast<int>(segment) && !owed(records_[index]))
      ++index;
    if (index >= records_.size() || records_[index].segment != static_cast<int>(segment)) continue;

    const CrossingRecord &record = records_[index];
    std::vector<int> found;
    auto start = std::lower_bound(outputs_.begin(), outputs_.end(), std::pair<uint64_t, uint64_t>(record.slot0, 0));
    for (auto at = start; at != outputs_.end() && at->first <= record.slot0 + kLatencyLimit; ++at)
      if (at->second == record.expected) found.push_back(at->first - record.slot0);
    if (std::find(found.begin(), found.end(), latency_) != found.end()) {
      ++segments_.pass;
    } else {
      ++segments_.fail;
      std::string seen;
      for (int latency : found) seen += " " + std::to_string(latency);
      std::printf("FAIL segment %zu: crossing %ld not out at latency %d (its word seen at:%s)\n",
                  segment, record.number, latency_, seen.empty() ? " never" : seen.c_str());
    }
  }
}

// phases

void Bench::load_tables() {
  for (uint32_t reg : kRegisters) {
    uint32_t value;
    if (reg == kRegId) continue;
    lookup(shadow_, reg, value);
    host_queue_.push_back(write_request(HostKind::kLoad, reg, value));
  }
  for (int table = 0; table < tf::kCscStubs; ++table)
    for (int entry = 0; entry < tf::kLocalDepth; ++entry)
      host_queue_.push_back(write_request(HostKind::kLoad, local_address(table, entry), shadow_.local[table][entry]));
  for (int pair = 0; pair < tf::kPairs; ++pair)
    for (int entry = 0; entry < tf::kWindowDepth; ++entry)
      host_queue_.push_back(write_request(HostKind::kLoad, window_address(pair, entry), shadow_.window[pair][entry]));
  for (int entry = 0; entry < tf::kRankDepth; ++entry)
    host_queue_.push_back(write_request(HostKind::kLoad, rank_address(0, entry), shadow_.rank[entry]));

  size_t count = host_queue_.size();
  uint64_t start = cycle_;
  idle_until_host_quiet();
  std::printf("loaded %zu table entries and registers over the host bus in %" PRIu64 " cycles\n",
              count, cycle_ - start);
}

void Bench::read_back() {
  auto sample = [&](int depth, auto address) {
    for (int i = 0; i < options_.readback; ++i)
      host_queue_.push_back(read_request(HostKind::kReadBack, address(random_() % depth)));
  };
  for (uint32_t reg : kRegisters) host_queue_.push_back(read_request(HostKind::kReadBack, reg));
  for (int table = 0; table < tf::kCscStubs; ++table)
    sample(tf::kLocalDepth, [&](int entry) { return local_address(table, entry); });
  for (int pair = 0; pair < tf::kPairs; ++pair)
    sample(tf::kWindowDepth, [&](int entry) { return window_address(pair, entry); });
  for (int copy = 0; copy < kRankCopies; ++copy)
    sample(tf::kRankDepth, [&](int entry) { return rank_address(copy, entry); });
  for (int station = 0; station < 3; ++station)
    sample(tf::kSramDepth, [&](int entry) { return sram_address(station, entry); });
  int whole = random_() % tf::kPairs;
  for (int entry = 0; entry < tf::kWindowDepth; ++entry)
    host_queue_.push_back(read_request(HostKind::kReadBack, window_address(whole, entry)));

  size_t count = host_queue_.size();
  idle_until_host_quiet();
  std::printf("read back %zu entries, window table %d whole\n", count, whole);
}

// random requests with random gaps, then a quiet stretch in which no done may come
void Bench::host_stress() {
  host_gap_min_ = 0;
  host_gap_max_ = 12;
  for (int i = 0; i < options_.stress; ++i) {
    HostRequest request = random_() % 3 ? probe_request() : traffic_request();
    request.kind = HostKind::kStress;
    host_queue_.push_back(request);
  }
  idle_until_host_quiet();
  for (uint32_t address : written_) host_queue_.push_back(read_request(HostKind::kReadBack, address));
  idle_until_host_quiet();
  drive_idle(100);
  host_gap_max_ = 0;
  std::printf("host stress: %d requests with random gaps, %zu writes read back\n", options_.stress,
              written_.size());
}

void Bench::resync(int gap) {
  drive_idle(gap);
  model_->reset();
  ++segment_;
}

// A core reset in mid-traffic: a host read is outstanding and in_run is high when rst
// rises. The first cycle after the reset carries a new request, the registers are loaded
// again and the tables must have survived.
void Bench::core_reset() {
  int index = core_resets_done_++;
  Plan plan = idle_plan();
  plan.running = true;
  plan.frames.lane_up = kLaneMask;
  plan.frames.frame1.fill(tf::make_frame(0, true));
  plan.frames.frame2.fill(tf::make_frame(0, false));
  plan.bx = ++last_bx_;
  plan.number = -1;

  // empty crossings keep in_run high until the reset
  while (host_busy_ || !host_queue_.empty()) drive_crossing(plan);
  host_queue_.push_back(read_request(HostKind::kCut, random_entry_address()));
  reset_after_issue_ = true;
  while (!rst_ && rst_cycles_ == 0) {
    plan.bx = ++last_bx_;
    drive_crossing(plan);
  }

  static const uint32_t kFirst[] = {kRegLaneEnable, kRegionLocal, kRegionWindow, kRegionRank, kRegionSram, kRegId};
  uint32_t first = kFirst[index % 6];
  HostRequest request;
  if (first == kRegLaneEnable) {
    request = read_request(HostKind::kAfterReset, kRegLaneEnable);
    request.expected = kLaneMask;  // reset value
    request.fixed_expectation = true;
  } else if (first == kRegId) {
    request = read_request(HostKind::kAfterReset, kRegId);
  } else {
    uint32_t address;
    do address = random_entry_address();
    while (address >> 24 != first);
    request = read_request(HostKind::kAfterReset, address);
  }
  host_queue_.push_back(request);
  idle_until_host_quiet();

  for (uint32_t reg : kRegisters) {
    uint32_t value;
    if (reg == kRegId) continue;
    lookup(shadow_, reg, value);
    host_queue_.push_back(write_request(HostKind::kAfterReset, reg, value));
    host_queue_.push_back(read_request(HostKind::kAfterReset, reg));
  }
  for (int i = 0; i < 32; ++i) host_queue_.push_back(read_request(HostKind::kAfterReset, random_entry_address()));
  idle_until_host_quiet();
  resync(options_.gap_min + random_() % (options_.gap_max - options_.gap_min + 1));
  std::printf("core reset %d done at cycle %" PRIu64 "\n", index, cycle_);
}

void Bench::play(int file) {
  StreamReader reader(options_.streams[file]);
  long first = crossing_number_;
  int resyncs = 0;
  auto gap = [&]() {
    return options_.gap_min + static_cast<int>(random_() % (options_.gap_max - options_.gap_min + 1));
  };

  resync(gap());
  traffic_on_ = options_.host_traffic;
  host_gap_min_ = 0;
  host_gap_max_ = 6;
  bool run_start = true;
  StreamLine id_crossing;
  while (true) {
    StreamLine line = reader.next();
    if (line.kind == StreamLine::kEnd) break;
    if (line.kind == StreamLine::kResync) {
      if (id_crossing.kind != StreamLine::kEnd)
        fatal("%s:%d: an ID crossing without a crossing after it", options_.streams[file].c_str(), id_crossing.line);
      traffic_on_ = false;
      resync(gap());
      traffic_on_ = options_.host_traffic;
      ++resyncs;
      run_start = true;
      continue;
    }
    if (line.kind == StreamLine::kIdCrossing) {
      if (!run_start || id_crossing.kind != StreamLine::kEnd)
        fatal("%s:%d: an ID crossing must open the file or follow a resync", options_.streams[file].c_str(),
              line.line);
      id_crossing = line;
      continue;
    }
    run_start = false;

    // a core reset before this crossing, with host traffic stopped early enough to drain
    bool reset_due = next_core_reset_ < options_.core_resets.size() &&
                     options_.core_resets[next_core_reset_] <= crossing_number_;
    bool reset_near = next_core_reset_ < options_.core_resets.size() &&
                      options_.core_resets[next_core_reset_] <= crossing_number_ + 20;
    if (reset_near) traffic_on_ = false;
    if (reset_due) {
      ++next_core_reset_;
      core_reset();
      traffic_on_ = options_.host_traffic;
    }

    // the ID crossing right before the release, after any core reset due here
    if (id_crossing.kind != StreamLine::kEnd) {
      Plan id = idle_plan();
      id.frames = id_crossing.frames;
      id.bx = id_crossing.bx;
      id.file = file;
      id.line = id_crossing.line;
      drive_crossing(id);
      ++id_crossings_;
      id_crossing = StreamLine{};
    }

    Plan plan;
    plan.running = true;
    plan.frames = line.frames;
    plan.bx = line.bx;
    plan.number = crossing_number_++;
    plan.file = file;
    plan.line = line.line;
    last_bx_ = line.bx;
    drive_crossing(plan);

    if (line.has_word) {
      const CrossingRecord &record = records_.back();
      if (record.expected == line.word) {
        ++file_words_.pass;
      } else {
        ++file_words_.fail;
        std::printf("FAIL %s:%d: word in the file 0x%015" PRIx64 ", model 0x%015" PRIx64 "\n",
                    options_.streams[file].c_str(), line.line, line.word, record.expected);
      }
    }
  }

  if (id_crossing.kind != StreamLine::kEnd)
    fatal("%s:%d: an ID crossing without a crossing after it", options_.streams[file].c_str(), id_crossing.line);

  // empty crossings carry the last ones out before the next resync
  traffic_on_ = false;
  Plan plan;
  plan.running = true;
  plan.frames.frame1.fill(tf::make_frame(0, true));
  plan.frames.frame2.fill(tf::make_frame(0, false));
  for (int i = 0; i < kPadding; ++i) {
    plan.bx = ++last_bx_;
    plan.number = crossing_number_++;
    drive_crossing(plan);
  }
  idle_until_host_quiet();
  std::printf("stream %s: %ld crossings, %d resyncs\n", options_.streams[file].c_str(),
              crossing_number_ - first - kPadding, resyncs);
}

// the crossings of every stream through a model of their own, marking what they read
void Bench::compute_used() {
  tf::Model model(model_tables_);
  long number = 0;
  size_t next_reset = 0;
  tf::LaneFrames empty;
  empty.frame1.fill(tf::make_frame(0, true));
  empty.frame2.fill(tf::make_frame(0, false));
  for (const std::string &path : options_.streams) {
    StreamReader reader(path);
    model.reset();
    for (StreamLine line = reader.next(); line.kind != StreamLine::kEnd; line = reader.next()) {
      if (line.kind == StreamLine::kResync) {
        model.reset();
        continue;
      }
      if (next_reset < options_.core_resets.size() && options_.core_resets[next_reset] <= number) {
        ++next_reset;
        model.step(empty, 0);
        model.reset();
      }
      model.step(line.frames, line.bx);
      used_.mark(model_tables_, model.last());
      ++number;
    }
    for (int i = 0; i < kPadding; ++i) {
      model.step(empty, 0);
      ++number;
    }
  }
}

int Bench::run() {
  if (options_.host_traffic || options_.stress > 0) compute_used();

  // reset with the slot counter running
  plan_ = idle_plan();
  rst_cycles_ = 8 * kCycles;
  drive_idle(10);

  load_tables();
  read_back();
  host_stress();
  for (size_t file = 0; file < options_.streams.size(); ++file) play(file);

  // traffic writes read back at the end
  for (uint32_t address : written_) host_queue_.push_back(read_request(HostKind::kReadBack, address));
  idle_until_host_quiet();
  drive_idle(kLatencyLimit / kCycles + 2);
  sweep_missing();
  if (latency_ < 0 && unmatched_words_ > 0) latency_from_pattern();
  sweep_missing();
  check_segment_latencies();

  // summary
  long pass = crossings_.pass + segments_.pass + file_words_.pass + fifo_words_.pass;
  long fail = crossings_.fail + segments_.fail + file_words_.fail + protocol_.fail + fifo_words_.fail;
  if (latency_ < 0) {
    ++fail;
    std::printf("FAIL no latency found: %zu output words seen, none lines up with a crossing\n",
                outputs_.size());
    int shown = 0;
    for (const auto &[cycle, word] : outputs_)
      if (has_candidates(word) && shown++ < 5)
        std::printf("  output at cycle %" PRIu64 ": 0x%015" PRIx64 "  %s\n", cycle, word, decode(word).c_str());
    shown = 0;
    for (const CrossingRecord &record : records_)
      if (record.running && has_candidates(record.expected) && shown++ < 5)
        std::printf("  crossing %ld slot 0 at cycle %" PRIu64 ": 0x%015" PRIx64 "  %s\n", record.number,
                    record.slot0, record.expected, decode(record.expected).c_str());
  }
  if (next_core_reset_ != options_.core_resets.size()) {
    ++fail;
    std::printf("FAIL %zu core resets not done\n", options_.core_resets.size() - next_core_reset_);
  }
  std::printf("\ncrossings: %ld driven, %ld match, %ld differ\n", running_crossings_, crossings_.pass,
              crossings_.fail);
  std::printf("  %ld in flight at a resync or reset and not compared: %ld came out (%ld of them differ), %ld did not\n",
              inflight_present_ + inflight_absent_, inflight_present_, inflight_differ_, inflight_absent_);
  std::printf("  %ld outputs of crossings with in_run low, %ld out_valid during reset\n", idle_outputs_,
              reset_outputs_);
  std::printf("  %ld ID crossings with up lanes before a release\n", id_crossings_);
  std::printf("  %ld matching crossings with a host request in progress\n", traffic_crossings_);
  std::printf("latency: %d core cycles, checked after each of %ld resyncs and resets, %ld differ\n", latency_,
              segments_.pass + segments_.fail, segments_.fail);
  if (file_words_.pass + file_words_.fail)
    std::printf("words in the files: %ld agree, %ld differ\n", file_words_.pass, file_words_.fail);
  std::printf("output FIFO words a cycle ahead of out_word: %ld equal, %ld differ\n", fifo_words_.pass,
              fifo_words_.fail);
  if (fifo_words_.pass == 0) {
    ++fail;
    std::printf("FAIL no out_valid checked against out_write\n");
  }
  for (int kind = 0; kind < static_cast<int>(HostKind::kCount); ++kind) {
    const Tally &tally = host_tally_[kind];
    std::printf("host %-12s %8ld issued, %8ld good, %ld bad\n", kHostKindName[kind], host_issued_[kind],
                tally.pass, tally.fail);
    if (static_cast<HostKind>(kind) != HostKind::kLoad && static_cast<HostKind>(kind) != HostKind::kCut)
      pass += tally.pass;
    fail += tally.fail;
  }
  std::printf("host error answers: %ld as expected, %ld wrong\n", probes_.pass, probes_.fail);
  const auto &region = host_region_fails_;
  if (std::any_of(region.begin(), region.end(), [](long count) { return count > 0; }))
    std::printf("host failures by region: registers %ld, local %ld, window %ld, rank %ld, sram %ld, other %ld\n",
                region[0], region[1], region[2], region[3], region[4], region[5]);
  std::printf("core resets: %d, %ld with a request in the first cycle after; protocol failures: %ld\n",
              core_resets_done_, first_cycle_accesses_, protocol_.fail);
  if (first_cycle_accesses_ != core_resets_done_) {
    ++fail;
    std::printf("FAIL a request after a core reset missed the first cycle\n");
  }

#if VM_COVERAGE
  if (!options_.coverage.empty()) context_->coveragep()->write(options_.coverage.c_str());
#endif
  top_->final();
  std::printf("%ld passed, %ld failed\n", pass, fail);
  return fail ? 1 : 0;
}

}  // namespace

int main(int argc, char **argv) {
  Options options = parse_options(argc, argv);
  try {
    Bench bench(options, argc, argv);
    return bench.run();
  } catch (const std::exception &error) {
    fatal("%s", error.what());
  }
}
