// Testbench of the Ethernet port
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vtf_eth.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

using Bytes = std::vector<uint8_t>;

namespace {

// Time in tenths of a picosecond. The PHY receive clock runs 125 ppm slow or fast against
// the Ethernet clock, so their phase drifts through a whole period every 8000 cycles.
constexpr int64_t kClockHalf = 40000;
constexpr int64_t kDataLead = 20000;  // PHY delay mode: data changes 2 ns before each RXC edge

const Bytes kBoardMac = {0x02, 0x54, 0x46, 0x00, 0x00, 0x01};
const Bytes kHostMac = {0x02, 0x00, 0x00, 0x00, 0x00, 0x02};
const Bytes kOtherMac = {0x02, 0x00, 0x00, 0x00, 0x00, 0x07};
constexpr uint32_t kBoardIp = 0xC0A8010A;  // defaults of the design, simulation only
constexpr uint32_t kHostIp = 0xC0A80114;
constexpr uint32_t kIdentifier = 0x54460001;
constexpr uint16_t kHostPort = 40000;
constexpr uint16_t kEventHostPort = 40002;
constexpr uint16_t kRequestPort = 50001;
constexpr uint16_t kEventPort = 50002;
constexpr int kPhyResetCycles = 200;

uint32_t crc32(const Bytes &data) {
  uint32_t crc = 0xFFFFFFFF;
  for (uint8_t byte : data) {
    crc ^= byte;
    for (int i = 0; i < 8; i++) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320 : crc >> 1;
  }
  return ~crc;
}

uint16_t ones_sum(const Bytes &data, size_t begin, size_t end, uint32_t sum = 0) {
  for (size_t i = begin; i < end; i += 2) {
    uint32_t word = uint32_t(data[i]) << 8;
    if (i + 1 < end) word |= data[i + 1];
    sum += word;
  }
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(sum);
}

void put16(Bytes &out, uint32_t value) {
  out.push_back(uint8_t(value >> 8));
  out.push_back(uint8_t(value));
}

void put32(Bytes &out, uint32_t value) {
  put16(out, value >> 16);
  put16(out, value);
}

uint16_t get16(const Bytes &in, size_t at) { return uint16_t(in[at] << 8 | in[at + 1]); }
uint32_t get32(const Bytes &in, size_t at) { return uint32_t(get16(in, at)) << 16 | get16(in, at + 2); }

Bytes from_hex(const std::string &text) {
  Bytes out;
  for (size_t i = 0; i + 1 < text.size(); i += 2) out.push_back(uint8_t(std::stoul(text.substr(i, 2), nullptr, 16)));
  return out;
}

std::string to_hex(const Bytes &data) {
  std::string out;
  char text[3];
  for (uint8_t byte : data) {
    std::snprintf(text, sizeof text, "%02x", byte);
    out += text;
  }
  return out;
}

Bytes ethernet(const Bytes &dst, const Bytes &src, uint16_t type, const Bytes &payload) {
  Bytes frame = dst;
  frame.insert(frame.end(), src.begin(), src.end());
  put16(frame, type);
  frame.insert(frame.end(), payload.begin(), payload.end());
  return frame;
}

Bytes ipv4(uint32_t src, uint32_t dst, uint8_t protocol, const Bytes &payload, uint16_t fragment = 0x4000,
           uint8_t version_ihl = 0x45) {
  Bytes packet;
  packet.push_back(version_ihl);
  packet.push_back(0);
  put16(packet, 20 + payload.size());
  put16(packet, 0x1234);
  put16(packet, fragment);
  packet.push_back(64);
  packet.push_back(protocol);
  put16(packet, 0);
  put32(packet, src);
  put32(packet, dst);
  uint16_t checksum = ~ones_sum(packet, 0, 20);
  packet[10] = uint8_t(checksum >> 8);
  packet[11] = uint8_t(checksum);
  packet.insert(packet.end(), payload.begin(), payload.end());
  return packet;
}

Bytes udp(uint32_t src_ip, uint32_t dst_ip, uint16_t sport, uint16_t dport, const Bytes &payload, bool checksum) {
  Bytes segment;
  put16(segment, sport);
  put16(segment, dport);
  put16(segment, 8 + payload.size());
  put16(segment, 0);
  segment.insert(segment.end(), payload.begin(), payload.end());
  if (checksum) {
    uint32_t pseudo = (src_ip >> 16) + (src_ip & 0xFFFF) + (dst_ip >> 16) + (dst_ip & 0xFFFF) + 17 + segment.size();
    uint16_t sum = ~ones_sum(segment, 0, segment.size(), pseudo);
    if (sum == 0) sum = 0xFFFF;
    segment[6] = uint8_t(sum >> 8);
    segment[7] = uint8_t(sum);
  }
  return segment;
}

Bytes request_frame(const Bytes &payload, bool checksum = true) {
  return ethernet(kBoardMac, kHostMac, 0x0800,
                  ipv4(kHostIp, kBoardIp, 17, udp(kHostIp, kBoardIp, kHostPort, kRequestPort, payload, checksum)));
}

Bytes arp_request(uint32_t target_ip) {
  Bytes arp;
  put16(arp, 1);
  put16(arp, 0x0800);
  arp.push_back(6);
  arp.push_back(4);
  put16(arp, 1);
  arp.insert(arp.end(), kHostMac.begin(), kHostMac.end());
  put32(arp, kHostIp);
  for (int i = 0; i < 6; i++) arp.push_back(0);
  put32(arp, target_ip);
  return ethernet(Bytes(6, 0xFF), kHostMac, 0x0806, arp);
}

Bytes icmp_echo(uint16_t identifier, uint16_t sequence, size_t length) {
  Bytes message = {8, 0, 0, 0};
  put16(message, identifier);
  put16(message, sequence);
  for (size_t i = 0; i < length; i++) message.push_back(uint8_t(i * 7 + 3));
  uint16_t checksum = ~ones_sum(message, 0, message.size());
  message[2] = uint8_t(checksum >> 8);
  message[3] = uint8_t(checksum);
  return ethernet(kBoardMac, kHostMac, 0x0800, ipv4(kHostIp, kBoardIp, 1, message));
}

// one 16-bit readout event in the specification's format
std::vector<uint16_t> make_event(std::mt19937 &random, uint32_t number, int crossings, bool suppressed, int flags) {
  std::vector<uint16_t> words;
  words.push_back(uint16_t(0xF100 | flags << 4 | (suppressed ? 8 : 0) | crossings));
  words.push_back(uint16_t(0xF000 | (random() & 0xFFF)));
  words.push_back(uint16_t(0xF000 | (number & 0xFFF)));
  words.push_back(uint16_t(0xF000 | ((number >> 12) & 0xFFF)));
  int blocks = flags ? 0 : crossings;
  for (int c = 0; c < blocks; c++) {
    uint16_t stubs = uint16_t(random() & 0x3FF), candidates = uint16_t(random() & 7);
    words.push_back(uint16_t(candidates << 13 | (random() & 0x1FFF & ~0x3FF) | stubs));
    words.push_back(uint16_t(random() & 0x3FF));
    for (int s = 0; s < 10; s++) {
      if (suppressed && !(stubs >> s & 1)) continue;
      // Raw words may look like headers or trailers, which the packer must not be fooled by.
      words.push_back(uint16_t(random()));
      words.push_back(uint16_t(random()));
    }
    for (int k = 0; k < 3; k++) {
      if (suppressed && !(candidates >> k & 1)) continue;
      words.push_back(uint16_t(k << 14 | (random() & 0x3FFF)));
      words.push_back(uint16_t(random() & 0x3FF));
    }
  }
  words.push_back(uint16_t(0xE000 | (words.size() + 1)));
  return words;
}

// events in a run of 16-bit words, split by their format
bool split_events(const std::vector<uint16_t> &words, std::vector<std::vector<uint16_t>> &events) {
  size_t position = 0;
  while (position < words.size()) {
    size_t start = position;
    uint16_t first = words[position];
    if (first >> 8 != 0xF1) return false;
    int crossings = (first & 0x30) ? 0 : first & 7;
    bool suppressed = first & 8;
    position += 4;
    for (int c = 0; c < crossings; c++) {
      if (position >= words.size()) return false;
      uint16_t pattern = words[position];
      position += 2 + (suppressed ? 2 * (__builtin_popcount(pattern & 0x3FF) + __builtin_popcount(pattern >> 13)) : 26);
    }
    position++;
    if (position > words.size()) return false;
    events.emplace_back(words.begin() + start, words.begin() + position);
  }
  return true;
}

struct TxFrame {
  Bytes data;  // from the destination address to the FCS
  bool preamble_ok = false;
  bool crc_ok = false;
  int gap = 0;  // idle byte times before the frame
  uint64_t cycle = 0;
};

class Bench {
 public:
  explicit Bench(VerilatedContext *context) : dut(new Vtf_eth(context)), random(7) {
#if VM_TRACE
    context->traceEverOn(true);
    trace = new VerilatedVcdC;
    dut->trace(trace, 99);
    trace->open("trace.vcd");
#endif
    dut->clk = 0;
    dut->clk90 = 0;
    dut->rgmii_rxc = 0;
    dut->rst = 1;
    dut->rsp_valid = 0;
    dut->event_valid = 0;
    dut->event_data = 0;
    dut->event_pending = 0;
    dut->phy_mdio = 1;
    dut->eval();
  }
  ~Bench() {
#if VM_TRACE
    trace->close();
#endif
    dut->final();
    delete dut;
  }

  Vtf_eth *dut;
#if VM_TRACE
  VerilatedVcdC *trace;
#endif
  std::mt19937 random;
  uint64_t passed = 0, failed = 0, cycle = 0;

  void check(bool condition, const char *format, ...) {
    if (condition) {
      passed++;
      return;
    }
    failed++;
    if (failed > 60) return;
    va_list arguments;
    va_start(arguments, format);
    std::printf("FAIL cycle %llu: ", (unsigned long long)cycle);
    std::vprintf(format, arguments);
    std::printf("\n");
    va_end(arguments);
  }

  // clocks and time
  int64_t now = 0;
  int64_t next_clock = kClockHalf, next_clock90 = kClockHalf + kClockHalf / 2, next_receive = 31000;
  int64_t next_data = 31000 - kDataLead;
  int64_t receive_half = 40005;
  bool data_first_half = true;
  bool receive_running = true;

  void step() {
    int64_t next = std::min({next_clock, next_clock90, receive_running ? next_receive : INT64_MAX,
                             receive_running ? next_data : INT64_MAX});
    now = next;
    if (next == next_data && receive_running) {
      drive_receive();
      next_data += receive_half;
    }
    if (next == next_receive && receive_running) {
      dut->rgmii_rxc = !dut->rgmii_rxc;
      dut->eval();
      next_receive += receive_half;
    }
    if (next == next_clock90) {
      dut->clk90 = !dut->clk90;
      dut->eval();
      sample_transmit();
      next_clock90 += kClockHalf;
    }
    if (next == next_clock) {
      if (!dut->clk) {
        before_edge();
        dut->clk = 1;
        dut->eval();
        cycle++;
        after_edge();
        dut->eval();
      } else {
        dut->clk = 0;
        dut->eval();
      }
      next_clock += kClockHalf;
    }
#if VM_TRACE
    if (cycle < 8000) trace->dump(uint64_t(now));
#endif
  }

  void run(uint64_t cycles) {
    uint64_t end = cycle + cycles;
    while (cycle < end) step();
  }

  bool run_until(const std::function<bool()> &done, uint64_t limit) {
    uint64_t end = cycle + limit;
    while (cycle < end) {
      step();
      if (done()) return true;
    }
    return false;
  }

  // PHY receive side: bytes to the board, with DV and ER
  struct Symbol {
    bool valid, error;
    uint8_t data;
  };
  std::deque<Symbol> receive_queue;
  Symbol current{false, false, 0};

  void drive_receive() {
    if (data_first_half) {
      if (receive_queue.empty()) {
        current = {false, false, 0x0D};  // in-band status: link up, 1000 Mb/s, full duplex
      } else {
        current = receive_queue.front();
        receive_queue.pop_front();
      }
      dut->rgmii_rxd = current.data & 0xF;
      dut->rgmii_rx_ctl = current.valid;
    } else {
      dut->rgmii_rxd = current.data >> 4;
      dut->rgmii_rx_ctl = current.valid ^ current.error;
    }
    data_first_half = !data_first_half;
    dut->eval();
  }

  struct SendOptions {
    bool bad_crc = false;
    int error_at = -1;
    int preamble = 7;
    int gap = 12;
    bool pad = true;
  };

  void send(Bytes frame, const SendOptions &options) {
    while (options.pad && frame.size() < 60) frame.push_back(0);
    uint32_t fcs = crc32(frame);
    if (options.bad_crc) fcs ^= 0x00010000;
    for (int i = 0; i < 4; i++) frame.push_back(uint8_t(fcs >> (8 * i)));
    for (int i = 0; i < options.preamble; i++) receive_queue.push_back({true, false, 0x55});
    receive_queue.push_back({true, false, 0xD5});
    for (size_t i = 0; i < frame.size(); i++)
      receive_queue.push_back({true, int(i) == options.error_at, frame[i]});
    for (int i = 0; i < options.gap; i++) receive_queue.push_back({false, false, 0x0D});
  }

  void send(const Bytes &frame) { send(frame, SendOptions{}); }

  bool receive_idle() const { return receive_queue.empty(); }

  // PHY transmit side
  std::vector<TxFrame> transmitted;
  bool last_txc = false, tx_low_enable = false, in_frame = false, flip_transmit = false;
  uint8_t tx_low = 0;
  Bytes tx_bytes;
  int idle_bytes = 100;

  void sample_transmit() {
    bool txc = dut->rgmii_txc;
    if (txc == last_txc) return;
    last_txc = txc;
    if (txc) {
      tx_low = dut->rgmii_txd;
      tx_low_enable = dut->rgmii_tx_ctl;
      return;
    }
    violation(dut->rgmii_tx_ctl ^ tx_low_enable, "transmit error signalled");
    if (tx_low_enable) {
      tx_bytes.push_back(uint8_t((dut->rgmii_txd << 4 | tx_low) ^ (flip_transmit && tx_bytes.size() == 20 ? 1 : 0)));
      in_frame = true;
    } else if (in_frame) {
      finish_frame();
    } else {
      idle_bytes++;
    }
  }

  void finish_frame() {
    TxFrame frame;
    frame.gap = idle_bytes;
    frame.cycle = cycle;
    size_t sfd = 0;
    while (sfd < tx_bytes.size() && tx_bytes[sfd] == 0x55) sfd++;
    frame.preamble_ok = sfd == 7 && tx_bytes.size() > 8 && tx_bytes[7] == 0xD5;
    if (frame.preamble_ok) frame.data.assign(tx_bytes.begin() + 8, tx_bytes.end());
    if (frame.data.size() >= 64) {
      Bytes body(frame.data.begin(), frame.data.end() - 4);
      uint32_t fcs = get32(Bytes(frame.data.rbegin(), frame.data.rbegin() + 4), 0);
      frame.crc_ok = crc32(body) == fcs;
    }
    transmitted.push_back(frame);
    tx_bytes.clear();
    in_frame = false;
    idle_bytes = 1;
  }

  // register bridge target
  struct Bridge {
    bool pending = false, write = false;
    uint32_t address = 0, wdata = 0;
    int countdown = 0;
    int slow = 0;  // fixed answer delay, 0 for random
    std::map<uint32_t, uint32_t> memory;
    std::map<uint32_t, int> executed;
    uint64_t executions = 0, requests = 0;
  } bridge;

  uint32_t memory_default(uint32_t address) const { return address ^ 0xA5A5A5A5; }

  // Derandomizer: sends published words into the packer's landing buffer, at most one per
  // cycle and only against a credit, which comes back two edges after the packer's free
  // strobe. Newly published words reach it some cycles late.
  struct Derandomizer {
    std::deque<uint16_t> words;
    size_t published = 0;  // published and not yet sent
    uint64_t published_total = 0, sent_total = 0, freed_total = 0;
    int latency = 1;
    std::deque<uint64_t> seen_total;  // published totals of the last cycles, newest last
    int credits = 8;
    std::deque<bool> free_line;       // free strobes on their way back to the credits
    bool ignore_credits = false;      // planted fault: words sent without a credit
  } derandomizer;

  void publish(const std::vector<uint16_t> &event) {
    derandomizer.words.insert(derandomizer.words.end(), event.begin(), event.end());
    derandomizer.published += event.size();
    derandomizer.published_total += event.size();
  }

  // partial event words that are written but not yet published
  void write_unpublished(const std::vector<uint16_t> &words) {
    derandomizer.words.insert(derandomizer.words.end(), words.begin(), words.end());
  }

  // MDIO PHY model
  struct Mdio {
    bool last_mdc = false;
    int ones = 0, position = -1;
    uint32_t bits = 0, data = 0;
    bool reading = false, drive = false, drive_bit = true;
    uint16_t read_value = 0;
    std::map<int, uint16_t> registers{{2, 0x0022}, {3, 0x1622}};
    int accesses = 0;
  } mdio;

  // protocol rules checked on every cycle, reported once at the end
  std::map<std::string, uint64_t> violations{{"request to the bridge during reset", 0},
                                             {"event word taken during reset", 0},
                                             {"second request while one is outstanding", 0},
                                             {"request fields changed while outstanding", 0},
                                             {"free strobe for a word never sent", 0},
                                             {"transmit error signalled", 0}};

  void violation(bool happened, const char *rule) {
    if (!happened) return;
    if (violations[rule]++ == 0) std::printf("FAIL cycle %llu: %s\n", (unsigned long long)cycle, rule);
  }

  bool rst_before = true;

  void before_edge() {
    // transfers sampled on this edge
    violation(dut->rst && dut->req_valid, "request to the bridge during reset");
    // The free strobe leaves from a register, so it may fall in the first reset cycle.
    violation(dut->rst && rst_before && dut->event_free, "event word taken during reset");
    rst_before = dut->rst;
    if (dut->req_valid) {
      violation(bridge.pending, "second request while one is outstanding");
      bridge.pending = true;
      bridge.write = dut->req_write;
      bridge.address = dut->req_addr;
      bridge.wdata = dut->req_wdata;
      bridge.requests++;
      uint8_t region = bridge.address >> 24;
      if (bridge.slow) bridge.countdown = bridge.slow;
      else if (region == 0x07) bridge.countdown = 1250;  // 10 us time-out
      else bridge.countdown = 2 + int(random() % 12);
    } else if (bridge.pending) {
      violation(dut->req_write != bridge.write || dut->req_addr != bridge.address ||
                    (bridge.write && dut->req_wdata != bridge.wdata),
                "request fields changed while outstanding");
    }
    violation(dut->event_free && derandomizer.freed_total >= derandomizer.sent_total,
              "free strobe for a word never sent");
    if (dut->event_free) derandomizer.freed_total++;
    derandomizer.free_line.push_back(dut->event_free);
  }

  void after_edge() {
    // bridge answer
    dut->rsp_valid = 0;
    if (bridge.pending && --bridge.countdown <= 0) {
      uint8_t region = bridge.address >> 24;
      uint32_t status = 0, data = 0;
      if (region == 0x06) status = 2;
      else if (region == 0x07) status = 3;
      else if (region >= 0x09 && region != 0x10) status = 1;
      if (status == 0) {
        bridge.executions++;
        bridge.executed[bridge.address]++;
        if (bridge.write) {
          bridge.memory[bridge.address] = bridge.wdata;
        } else {
          auto found = bridge.memory.find(bridge.address);
          data = found == bridge.memory.end() ? memory_default(bridge.address) : found->second;
        }
      }
      dut->rsp_valid = 1;
      dut->rsp_status = status;
      dut->rsp_rdata = status ? 0xDEADBEEF : data;
      bridge.pending = false;
    }

    // derandomizer outputs, new words seen after the model's latency
    Derandomizer &d = derandomizer;
    while (d.free_line.size() > 2) {
      d.credits += d.free_line.front();
      d.free_line.pop_front();
    }
    d.seen_total.push_back(d.published_total);
    while (int(d.seen_total.size()) > d.latency + 1) d.seen_total.pop_front();
    uint64_t seen = d.seen_total.front() > d.sent_total ? d.seen_total.front() - d.sent_total : 0;
    bool send = seen > 0 && (d.credits > 0 || d.ignore_credits);
    dut->event_valid = send;
    dut->event_data = send ? d.words.front() : uint16_t(random());
    if (send) {
      d.words.pop_front();
      d.published--;
      d.sent_total++;
      d.credits--;
      seen--;
    }
    dut->event_pending = seen > 0;

    // MDIO PHY
    bool mdc = dut->phy_mdc;
    bool line = dut->phy_mdio__en ? bool(dut->phy_mdio__out) : (mdio.drive ? mdio.drive_bit : true);
    if (mdc && !mdio.last_mdc) mdio_rising(line);
    mdio.last_mdc = mdc;
    dut->phy_mdio = dut->phy_mdio__en ? bool(dut->phy_mdio__out) : (mdio.drive ? mdio.drive_bit : true);
  }

  void mdio_rising(bool line) {
    Mdio &m = mdio;
    if (m.position < 0) {
      if (line) {
        m.ones++;
      } else if (m.ones >= 32) {
        m.position = 1;  // the 0 of the start pattern
        m.bits = 0;
      } else {
        m.ones = 0;
      }
      return;
    }
    m.position++;
    if (m.position <= 14) m.bits = m.bits << 1 | line;  // start, op, PHY and register addresses
    if (m.position == 14) {
      m.reading = ((m.bits >> 10) & 3) == 2;
      m.read_value = m.registers[m.bits & 0x1F];
    }
    // A read turns the line around after the register address: the PHY drives the second
    // turnaround bit and the data, each changed after a rising edge.
    if (m.reading && m.position >= 15 && m.position <= 31) {
      m.drive = true;
      m.drive_bit = m.position == 15 ? false : (m.read_value >> (31 - m.position)) & 1;
    }
    if (!m.reading && m.position >= 15) m.data = m.data << 1 | line;
    if (m.position == 32) {
      if (!m.reading) {
        check((m.data >> 16 & 3) == 2, "MDIO write turnaround");
        m.registers[m.bits & 0x1F] = uint16_t(m.data);
      }
      m.drive = false;
      m.accesses++;
      m.position = -1;
      m.ones = 0;
    }
  }

  // Transmitted frames are searched from a cursor of the caller's, so replies and event
  // frames are each found once and neither search hides the other's frames.
  size_t reply_cursor = 0, event_cursor = 0;

  bool next_frame(size_t &cursor, TxFrame &frame, uint64_t limit,
                  const std::function<bool(const TxFrame &)> &wanted) {
    return run_until(
        [&] {
          for (; cursor < transmitted.size(); cursor++) {
            if (wanted(transmitted[cursor])) {
              frame = transmitted[cursor++];
              return true;
            }
          }
          return false;
        },
        limit);
  }

  static bool is_udp_from(const TxFrame &frame, uint16_t port) {
    const Bytes &d = frame.data;
    return d.size() >= 46 && get16(d, 12) == 0x0800 && d[23] == 17 && get16(d, 34) == port;
  }

  // IPv4 checks every frame from the board must pass
  void check_ip(const TxFrame &frame, const char *what) {
    const Bytes &d = frame.data;
    check(frame.preamble_ok && frame.crc_ok, "%s: preamble and FCS", what);
    check(frame.gap >= 12, "%s: gap of %d bytes", what, frame.gap);
    if (d.size() < 64 || get16(d, 12) != 0x0800) {
      check(false, "%s: not IPv4", what);
      return;
    }
    uint16_t total = get16(d, 16);
    check(d[14] == 0x45 && total + 14 + 4 <= d.size() && (d.size() == 64 || total + 18 == d.size()),
          "%s: IPv4 header and length %u in a frame of %zu", what, total, d.size());
    check(ones_sum(d, 14, 34) == 0xFFFF, "%s: IPv4 header checksum", what);
    check(get32(d, 26) == kBoardIp && Bytes(d.begin() + 6, d.begin() + 12) == kBoardMac, "%s: source", what);
    if (d[23] == 17) check(get16(d, 38) == total - 20, "%s: UDP length", what);
  }

  Bytes udp_payload(const TxFrame &frame) {
    const Bytes &d = frame.data;
    uint16_t length = get16(d, 38);
    if (length < 8 || 34 + length > d.size()) return {};
    return Bytes(d.begin() + 42, d.begin() + 34 + length);
  }

  void reset(uint64_t cycles) {
    dut->rst = 1;
    run(cycles);
    dut->rst = 0;
  }
};

struct Requests {
  std::map<std::string, std::pair<uint16_t, Bytes>> packets;
  std::vector<std::pair<std::string, Bytes>> replies;

  bool load(const std::string &path) {
    std::ifstream file(path);
    std::string name, hex;
    unsigned sequence;
    while (file >> name >> sequence >> hex) packets[name] = {uint16_t(sequence), from_hex(hex)};
    return !packets.empty();
  }

  void save(const std::string &path) const {
    std::ofstream file(path);
    for (const auto &reply : replies) file << reply.first << " " << to_hex(reply.second) << "\n";
  }
};

// One request and its reply. Returns the reply payload, empty when none came.
Bytes transact(Bench &b, Requests &requests, const std::string &name, bool checksum = true) {
  b.send(request_frame(requests.packets.at(name).second, checksum));
  TxFrame frame;
  if (!b.next_frame(b.reply_cursor, frame, 30000, [](const TxFrame &f) { return Bench::is_udp_from(f, kRequestPort); })) {
    b.check(false, "no reply to %s", name.c_str());
    return {};
  }
  b.check_ip(frame, name.c_str());
  b.check(get16(frame.data, 36) == kHostPort && get32(frame.data, 30) == kHostIp &&
              Bytes(frame.data.begin(), frame.data.begin() + 6) == kHostMac,
          "%s: reply goes to the requester", name.c_str());
  Bytes payload = b.udp_payload(frame);
  requests.replies.push_back({name, payload});
  return payload;
}

uint32_t word_at(const Bytes &payload, size_t index) { return 4 * index + 4 <= payload.size() ? get32(payload, 4 * index) : 0xFFFFFFFF; }

}  // namespace

// A read of ID as the first frame after configuration, once per power-up state. Registers
// without a configuration value start from random values drawn with the state's seed.
int first_request(VerilatedContext &context, Requests &requests, int states) {
  uint64_t passed = 0, failed = 0;
  for (int state = 1; state <= states; state++) {
    context.randReset(2);
    context.randSeed(state);
    Bench b(&context);
    b.bridge.memory[0x00000000] = kIdentifier;
    b.run(20);
    b.reset(50);
    b.run(kPhyResetCycles + 10);
    Bytes reply = transact(b, requests, "read_id_0");
    b.check(word_at(reply, 3) == kIdentifier, "power-up state %d: first frame, a read of ID: %s", state,
            reply.empty() ? "no reply" : ("reply " + to_hex(reply)).c_str());
    Bytes read = {0x54, 0x46, 0x00, 0xC0, 0x10, 0x01, 0x00, 0x00, 0x10, 0x00, 0x01, 0x14};
    requests.packets["ignored_0"] = {0xC0, read};
    Bytes counter = transact(b, requests, "ignored_0");
    b.check(word_at(counter, 3) == 0, "power-up state %d: RX_IGNORED %u after the first request, expected 0", state,
            word_at(counter, 3));
    passed += b.passed;
    failed += b.failed;
  }
  std::printf("%llu passed, %llu failed\n", (unsigned long long)passed, (unsigned long long)failed);
  return failed ? 1 : 0;
}

int main(int argc, char **argv) {
  VerilatedContext context;
  context.commandArgs(argc, argv);
  std::string folder = argc > 1 ? argv[1] : ".";

  Requests requests;
  for (int i = 2; i < argc; i++) {
    std::string option = argv[i];
    if (option.rfind("--power-up-states=", 0) == 0) {
      if (!requests.load(folder + "/requests.txt")) {
        std::printf("FAIL: no requests in %s/requests.txt\n0 passed, 1 failed\n", folder.c_str());
        return 1;
      }
      return first_request(context, requests, std::stoi(option.substr(18)));
    }
  }
  Bench b(&context);
  std::string coverage_file;
  for (int i = 2; i < argc; i++) {
    std::string option = argv[i];
    if (option.rfind("--coverage=", 0) == 0) coverage_file = option.substr(11);
    if (option == "--flip-transmit") b.flip_transmit = true;
    if (option == "--fast-receive-clock") b.receive_half = 39995;
    if (option == "--prompt-derandomizer") b.derandomizer.latency = 0;
    if (option == "--ignore-credits") b.derandomizer.ignore_credits = true;
  }
  if (!requests.load(folder + "/requests.txt")) {
    std::printf("FAIL: no requests in %s/requests.txt\n0 passed, 1 failed\n", folder.c_str());
    return 1;
  }

  // configuration, then the first reset
  b.run(20);
  b.check(!b.dut->phy_reset_n, "PHY held in reset from configuration");
  b.reset(50);
  b.check(!b.dut->phy_reset_n, "PHY still in reset after the first Ethernet reset");
  b.run(kPhyResetCycles + 10);
  b.check(b.dut->phy_reset_n, "PHY released");
  b.check(b.dut->link_up, "link up with the receive clock running");
  b.check(b.dut->phy_mdio__en == 0 && b.dut->phy_mdc == 0, "MDIO idle");

  // ARP
  {
    b.send(arp_request(kBoardIp));
    TxFrame frame;
    bool found = b.next_frame(b.reply_cursor, frame, 5000, [](const TxFrame &f) { return f.data.size() >= 42 && get16(f.data, 12) == 0x0806; });
    b.check(found, "ARP reply");
    if (found) {
      const Bytes &d = frame.data;
      b.check(frame.preamble_ok && frame.crc_ok && d.size() == 64, "ARP reply padded to 64 bytes with FCS");
      b.check(Bytes(d.begin(), d.begin() + 6) == kHostMac && Bytes(d.begin() + 6, d.begin() + 12) == kBoardMac,
              "ARP reply addresses");
      b.check(get16(d, 14) == 1 && get16(d, 16) == 0x0800 && d[18] == 6 && d[19] == 4 && get16(d, 20) == 2,
              "ARP reply fixed fields");
      b.check(Bytes(d.begin() + 22, d.begin() + 28) == kBoardMac && get32(d, 28) == kBoardIp &&
                  Bytes(d.begin() + 32, d.begin() + 38) == kHostMac && get32(d, 38) == kHostIp,
              "ARP reply sender and target");
    }
    size_t before = b.transmitted.size();
    b.send(arp_request(kBoardIp + 1));
    b.run(3000);
    b.check(b.transmitted.size() == before, "no ARP reply for another address");
  }

  // ICMP echo
  {
    b.send(icmp_echo(0x4242, 7, 56));
    TxFrame frame;
    bool found = b.next_frame(b.reply_cursor, frame, 5000, [](const TxFrame &f) { return f.data.size() >= 42 && f.data[23] == 1; });
    b.check(found, "ICMP echo reply");
    if (found) {
      b.check_ip(frame, "echo reply");
      Bytes request = icmp_echo(0x4242, 7, 56);
      const Bytes &d = frame.data;
      b.check(get16(d, 16) == 84 && d[34] == 0 && d[35] == 0, "echo reply type and length");
      b.check(ones_sum(d, 34, 34 + 64) == 0xFFFF, "echo reply checksum");
      b.check(Bytes(d.begin() + 38, d.begin() + 98) == Bytes(request.begin() + 38, request.end()),
              "echo data returned");
    }
    b.send(icmp_echo(0x4243, 8, 1000));
    found = b.next_frame(b.reply_cursor, frame, 8000, [](const TxFrame &f) { return f.data.size() >= 42 && f.data[23] == 1; });
    b.check(found && get16(frame.data, 16) == 1028 && ones_sum(frame.data, 34, 34 + 1008) == 0xFFFF,
            "echo of 1000 bytes");

    // data of every length modulo 4, so the last request buffer word is partly filled
    for (size_t length : {57, 58, 59}) {
      Bytes request = icmp_echo(0x4244, uint16_t(length), length);
      b.send(request);
      found = b.next_frame(b.reply_cursor, frame, 5000, [](const TxFrame &f) { return f.data.size() >= 42 && f.data[23] == 1; });
      b.check(found && get16(frame.data, 16) == 28 + length && ones_sum(frame.data, 34, 42 + length) == 0xFFFF &&
                  Bytes(frame.data.begin() + 38, frame.data.begin() + 42 + length) ==
                      Bytes(request.begin() + 38, request.end()),
              "echo of %zu bytes", length);
    }
  }

  // register write and read through the bridge
  Bytes reply = transact(b, requests, "write_register");
  b.check(word_at(reply, 1) == 0x20010000, "write status done");
  b.check(b.bridge.executed[0x00000002] == 1, "register written once");
  reply = transact(b, requests, "read_register");
  b.check(word_at(reply, 3) == 0x02AAAAAA, "register read back");

  // block write and read of 360 words
  uint64_t executions = b.bridge.executions;
  reply = transact(b, requests, "write_block");
  b.check(word_at(reply, 1) == 0x21680000 && reply.size() == 12, "block write reply");
  b.check(b.bridge.executions - executions == 360, "360 words written, %llu", (unsigned long long)(b.bridge.executions - executions));

  // a repeated sequence number gets the stored reply and no execution
  executions = b.bridge.executions;
  Bytes again = transact(b, requests, "write_block");
  b.check(again == reply, "repeat answered with the stored reply");
  b.check(b.bridge.executions == executions, "repeat not executed");

  // a different request with the same sequence number is not executed either
  {
    Bytes altered = requests.packets.at("read_register").second;
    altered[2] = 0;
    altered[3] = 3;  // sequence 3, the last one executed
    b.send(request_frame(altered));
    TxFrame frame;
    bool found = b.next_frame(b.reply_cursor, frame, 5000, [](const TxFrame &f) { return Bench::is_udp_from(f, kRequestPort); });
    b.check(found && b.udp_payload(frame) == reply, "same sequence number, other request: stored reply");
    b.check(b.bridge.executions == executions, "same sequence number not executed");
  }

  reply = transact(b, requests, "read_block");
  b.check(reply.size() == 4 * 363, "block read reply of 363 words");
  b.check(b.bridge.executions - executions == 360, "360 words read");

  // local registers, and statuses from the bridge
  uint64_t bridge_requests = b.bridge.requests;
  transact(b, requests, "local_registers");
  b.check(b.bridge.requests == bridge_requests, "local registers answered without the bridge");
  bridge_requests = b.bridge.requests;
  reply = transact(b, requests, "in_reset");
  b.check((word_at(reply, 1) & 0xFFFF) == 2, "status 2 carried to the reply");
  reply = transact(b, requests, "no_clock");
  b.check((word_at(reply, 1) & 0xFFFF) == 3, "status 3 carried to the reply");
  reply = transact(b, requests, "partial");
  b.check((word_at(reply, 1) & 0xFFFF) == (2 << 3 | 1) && word_at(reply, 5) == 0 && word_at(reply, 6) == 0,
          "block read stops at the first failed word, index 2 in the operation word");
  b.check(b.bridge.requests - bridge_requests == 1 + 1 + 3 + 1, "no access after a failed word");

  // malformed requests get status 4 and execute nothing
  for (const char *name : {"bad_magic", "bad_opcode", "zero_count", "cut_short", "too_many", "odd_length",
                           "reply_too_big", "reserved_bits"}) {
    bridge_requests = b.bridge.requests;
    reply = transact(b, requests, name);
    b.check(reply.size() == 8 && word_at(reply, 1) == 4, "%s: status 4", name);
    b.check(b.bridge.requests == bridge_requests, "%s: nothing executed", name);
  }

  // a request without a UDP checksum is accepted
  reply = transact(b, requests, "read_register", false);
  b.check(word_at(reply, 3) == 0x02AAAAAA, "request without UDP checksum");

  // bad CRC, receive error, other MAC, bad header checksum, fragment, bad UDP checksum, IPv4
  // options and a request too short for its header: no answer
  {
    bridge_requests = b.bridge.requests;
    size_t before = b.transmitted.size();
    Bench::SendOptions bad_crc;
    bad_crc.bad_crc = true;
    b.send(request_frame(requests.packets.at("read_register").second), bad_crc);
    Bench::SendOptions error;
    error.error_at = 30;
    b.send(request_frame(requests.packets.at("read_register").second), error);
    Bytes other = request_frame(requests.packets.at("read_register").second);
    std::copy(kOtherMac.begin(), kOtherMac.end(), other.begin());
    b.send(other);
    Bytes checksum = request_frame(requests.packets.at("read_register").second);
    checksum[25] ^= 1;
    b.send(checksum);
    b.send(ethernet(kBoardMac, kHostMac, 0x0800,
                    ipv4(kHostIp, kBoardIp, 17, udp(kHostIp, kBoardIp, kHostPort, kRequestPort,
                                                    requests.packets.at("read_register").second, true), 0x2000)));
    Bytes udp_bad = request_frame(requests.packets.at("read_register").second);
    udp_bad[41] ^= 0x40;
    b.send(udp_bad);
    b.send(ethernet(kBoardMac, kHostMac, 0x0800,
                    ipv4(kHostIp, kBoardIp, 17, udp(kHostIp, kBoardIp, kHostPort, kRequestPort,
                                                    requests.packets.at("read_register").second, true),
                         0x4000, 0x46)));  // header with options
    b.send(request_frame(Bytes{0x54, 0x46}));  // no room for a sequence number
    b.run_until([&] { return b.receive_idle(); }, 20000);
    b.run(3000);
    b.check(b.transmitted.size() == before, "no answer to damaged or foreign frames");
    b.check(b.bridge.requests == bridge_requests, "nothing executed from damaged frames");
  }

  // counters: received, sent, dropped, CRC errors, ignored, repeats, malformed, event errors
  reply = transact(b, requests, "counters");
  {
    uint32_t received = word_at(reply, 3), sent = word_at(reply, 4), dropped = word_at(reply, 5);
    uint32_t crc = word_at(reply, 6), ignored = word_at(reply, 7), repeats = word_at(reply, 8);
    uint32_t malformed = word_at(reply, 9);
    std::printf("counters: received %u, sent %u, dropped %u, CRC %u, ignored %u, repeats %u, malformed %u\n",
                received, sent, dropped, crc, ignored, repeats, malformed);
    b.check(crc == 1 && dropped == 1, "one CRC error and one receive error counted");
    b.check(ignored == 7, "ignored frames counted (ARP for another address, five IPv4 errors, a short request)");
    b.check(repeats == 2 && malformed == 8, "repeats and malformed requests counted");
    b.check(sent + 1 == b.transmitted.size(), "frames sent counted (%zu before this reply)", b.transmitted.size() - 1);
  }

  // MDIO read of the PHY identifier and a write
  {
    Bytes write = Bytes{0x54, 0x46, 0x00, 0x40, 0x20, 0x01, 0x00, 0x00, 0x10, 0x00, 0x01, 0x09};
    put32(write, 1u << 26 | 1u << 21 | 4u << 16 | 0x01E1);
    requests.packets["mdio_write"] = {0x40, write};
    transact(b, requests, "mdio_write");
    b.run(64 * 64 + 200);
    b.check(b.mdio.accesses == 1 && b.mdio.registers[4] == 0x01E1, "MDIO write reached the PHY");
    Bytes read = Bytes{0x54, 0x46, 0x00, 0x42, 0x20, 0x01, 0x00, 0x00, 0x10, 0x00, 0x01, 0x09};
    put32(read, 1u << 21 | 2u << 16);
    requests.packets["mdio_read"] = {0x42, read};
    transact(b, requests, "mdio_read");
    b.run(64 * 64 + 200);
    Bytes poll = {0x54, 0x46, 0x00, 0x43, 0x10, 0x01, 0x00, 0x00, 0x10, 0x00, 0x01, 0x09};
    requests.packets["mdio_poll"] = {0x43, poll};
    Bytes status = transact(b, requests, "mdio_poll");
    b.check(word_at(status, 3) == 0x0022, "MDIO read of the PHY identifier: 0x%08x", word_at(status, 3));
  }

  // events: destination, then several events of every kind
  reply = transact(b, requests, "event_setup");
  b.check(word_at(reply, 1) == 0x20050000, "event destination set");

  std::map<uint32_t, std::vector<uint16_t>> events;
  uint32_t event_number = 1;
  auto add_event = [&](int crossings, bool suppressed, int flags) {
    std::vector<uint16_t> event = make_event(b.random, event_number, crossings, suppressed, flags);
    events[event_number++] = event;
    b.publish(event);
  };

  int cut_frames = 0;
  uint32_t next_expected = 1;
  uint16_t expected_sequence = 0;
  int event_frames = 0, reset_gaps = 0;
  bool allow_gap = false;
  auto check_event_frames = [&](uint64_t limit) {
    TxFrame frame;
    while (b.next_frame(b.event_cursor, frame, limit, [](const TxFrame &f) { return Bench::is_udp_from(f, kEventPort); })) {
      if (!frame.crc_ok && allow_gap) continue;  // cut by a reset
      b.check_ip(frame, "event frame");
      b.check(get16(frame.data, 36) == kEventHostPort && get32(frame.data, 30) == 0xC0A80114 &&
                  Bytes(frame.data.begin(), frame.data.begin() + 6) == kHostMac,
              "event frame destination");
      Bytes payload = b.udp_payload(frame);
      b.check(payload.size() <= 1472 && payload.size() >= 4 && payload.size() % 2 == 0, "event frame size %zu",
              payload.size());
      std::vector<uint16_t> words;
      for (size_t i = 0; i + 1 < payload.size(); i += 2) words.push_back(get16(payload, i));
      if (words.size() < 2) continue;
      b.check(words[0] == 0x5445, "event frame header");
      if (allow_gap) {
        if (words[1] != expected_sequence) reset_gaps++;
      } else {
        b.check(words[1] == expected_sequence, "event frame sequence %u, expected %u", words[1], expected_sequence);
      }
      expected_sequence = uint16_t(words[1] + 1);
      std::vector<std::vector<uint16_t>> found;
      bool whole = split_events(std::vector<uint16_t>(words.begin() + 2, words.end()), found);
      b.check(whole && !found.empty(), "event frame holds whole events");
      for (const auto &event : found) {
        uint32_t number = (event[2] & 0xFFF) | uint32_t(event[3] & 0xFFF) << 12;
        if (allow_gap && number > next_expected) {
          reset_gaps++;
          next_expected = number;
        }
        allow_gap = false;
        b.check(number == next_expected, "event %u, expected %u", number, next_expected);
        b.check(events.count(number) && events[number] == event, "event %u unchanged", number);
        next_expected = number + 1;
      }
      event_frames++;
    }
  };

  // a zero-suppressed event whose crossings are all empty, then words that are not an event:
  // they are skipped until the next header and counted once
  {
    std::vector<uint16_t> empty = {0xF10B, 0xF001, uint16_t(0xF000 | event_number), 0xF000, 0x0000, 0x0000,
                                   0x0000, 0x0000, 0x0000, 0x0000, 0xE00B};
    events[event_number++] = empty;
    b.publish(empty);
    b.publish({0x1234, 0xE002});
  }

  // a few single events, one at a time
  add_event(1, true, 0);
  check_event_frames(3000);
  add_event(7, false, 0);
  check_event_frames(3000);
  add_event(3, true, 1);  // overflow: header and trailer only
  add_event(5, true, 2);  // no data
  check_event_frames(3000);
  b.check(next_expected == 6, "first five events sent");

  // a burst that needs several frames, with a partial event written but not published
  for (int i = 0; i < 40; i++) add_event(1 + int(b.random() % 7), b.random() % 3 != 0, 0);
  std::vector<uint16_t> partial = make_event(b.random, event_number, 7, false, 0);
  b.write_unpublished(std::vector<uint16_t>(partial.begin(), partial.begin() + 100));
  check_event_frames(60000);
  b.check(next_expected == event_number, "burst of 40 events sent, %u of %u", next_expected, event_number);
  b.check(b.derandomizer.published == 0 && b.derandomizer.words.size() == 100, "unpublished words left alone");
  b.derandomizer.words.clear();

  // a frame never exceeds 1472 bytes: 20 full events give frames of three
  int frames_before = event_frames;
  for (int i = 0; i < 20; i++) add_event(7, false, 0);
  check_event_frames(60000);
  b.check(event_frames - frames_before == 7, "20 full events in 7 frames, got %d", event_frames - frames_before);

  // requests while events stream
  for (int i = 0; i < 30; i++) add_event(1 + int(b.random() % 7), true, 0);
  reply = transact(b, requests, "read_register");
  b.check(word_at(reply, 3) == 0x02AAAAAA, "request answered during an event burst");
  check_event_frames(60000);
  b.check(next_expected == event_number, "events complete after a request in between");

  // EVENT_ENABLE clear: complete events stay in the derandomizer until it is set again
  {
    Bytes disable = {0x54, 0x46, 0x00, 0x90, 0x20, 0x01, 0x00, 0x00, 0x10, 0x00, 0x01, 0x07, 0, 0, 0, 0};
    Bytes enable = {0x54, 0x46, 0x00, 0x91, 0x20, 0x01, 0x00, 0x00, 0x10, 0x00, 0x01, 0x07, 0, 0, 0, 1};
    requests.packets["events_off"] = {0x90, disable};
    requests.packets["events_on"] = {0x91, enable};
    transact(b, requests, "events_off");
    uint64_t freed = b.derandomizer.freed_total;
    size_t sent = b.transmitted.size();
    for (int i = 0; i < 5; i++) add_event(1 + int(b.random() % 7), true, 0);
    b.run(6000);
    bool quiet = b.derandomizer.freed_total == freed;
    for (size_t i = sent; i < b.transmitted.size(); i++) quiet &= !Bench::is_udp_from(b.transmitted[i], kEventPort);
    b.check(quiet, "no event taken or sent while EVENT_ENABLE is clear");
    transact(b, requests, "events_on");
    check_event_frames(20000);
    b.check(next_expected == event_number, "held events sent once EVENT_ENABLE is set, %u of %u", next_expected,
            event_number);
  }

  // Ethernet reset in mid-frame: while an event frame is sent
  for (int i = 0; i < 12; i++) add_event(7, false, 0);
  b.run_until([&] { return b.dut->rgmii_tx_ctl && b.in_frame && b.tx_bytes.size() > 400; }, 20000);
  b.check(b.in_frame, "event frame on its way when the reset comes");
  b.reset(5);
  cut_frames++;
  allow_gap = true;
  check_event_frames(60000);
  b.check(next_expected == event_number, "events after a reset in mid-frame, %u of %u", next_expected, event_number);
  b.check(reset_gaps >= 1, "the cut frame is missing from the sequence");

  // Ethernet reset while events are taken from the derandomizer
  for (int i = 0; i < 12; i++) add_event(7, false, 0);
  b.run_until([&] { return b.dut->event_free; }, 2000);
  b.run(50);
  b.reset(3);
  // the packer's own reset ends one cycle later, and its free strobe leaves from a register
  b.run(1);
  b.check(!b.dut->event_free, "no word taken in the last cycle of the packer's reset");
  b.run(1);
  b.check(b.dut->event_free, "the cut event is drained from the first cycle after the reset");
  allow_gap = true;
  check_event_frames(60000);
  b.check(next_expected == event_number, "events after a reset during a pop, %u of %u", next_expected, event_number);

  // Ethernet reset while a request frame arrives, then a request in the first cycle after reset
  {
    uint64_t bridge_before = b.bridge.requests;
    b.send(request_frame(requests.packets.at("slow_block").second));
    b.run_until([&] { return b.receive_queue.size() < 100; }, 5000);
    b.reset(20);
    b.run_until([&] { return b.receive_idle(); }, 5000);
    b.run(500);
    b.check(b.bridge.requests == bridge_before, "request cut by a reset not executed");

    // a frame that starts right at the end of a reset
    b.dut->rst = 1;
    b.run(10);
    b.send(request_frame(requests.packets.at("after_reset").second));
    b.dut->rst = 0;
    TxFrame frame;
    bool found = b.next_frame(b.reply_cursor, frame, 5000, [](const TxFrame &f) { return Bench::is_udp_from(f, kRequestPort); });
    if (found) requests.replies.push_back({"after_reset", b.udp_payload(frame)});
    b.check(found, "frame arriving as the reset ends is answered");
  }

  // a frame that arrives whole during a reset is dropped and counted
  {
    Bytes read = {0x54, 0x46, 0x00, 0x95, 0x10, 0x01, 0x00, 0x00, 0x10, 0x00, 0x01, 0x12};
    requests.packets["dropped_before"] = {0x95, read};
    read[3] = 0x96;
    requests.packets["dropped_after"] = {0x96, read};
    uint32_t dropped_before = word_at(transact(b, requests, "dropped_before"), 3);
    uint64_t bridge_before = b.bridge.requests;
    size_t sent_before = b.transmitted.size();
    b.dut->rst = 1;
    b.send(request_frame(requests.packets.at("read_register").second));
    b.run_until([&] { return b.receive_idle(); }, 5000);
    b.run(20);
    b.dut->rst = 0;
    b.run(3000);
    b.check(b.transmitted.size() == sent_before && b.bridge.requests == bridge_before,
            "frame received during a reset gets no answer and executes nothing");
    uint32_t dropped_after = word_at(transact(b, requests, "dropped_after"), 3);
    b.check(dropped_after == dropped_before + 1, "frame received during a reset counted as dropped, %u to %u",
            dropped_before, dropped_after);
  }

  // Ethernet reset while the bridge holds a request: the request is cut. Its repeat gets the
  // stored reply, with the cut status at the word that was out, and executes nothing.
  {
    b.bridge.slow = 300;
    uint64_t bridge_before = b.bridge.requests;
    b.send(request_frame(requests.packets.at("slow_block").second));
    b.run_until([&] { return b.bridge.pending; }, 5000);
    b.run(10);
    b.reset(5);
    b.bridge.slow = 0;
    b.check(b.bridge.pending, "bridge still busy after the reset");
    Bytes cut = transact(b, requests, "slow_block");
    b.check(cut.size() == 12 && word_at(cut, 1) == (0x20280000 | 5), "repeat of a cut request: status 5 at word 0, 0x%08x",
            word_at(cut, 1));
    b.run_until([&] { return !b.bridge.pending; }, 2000);
    b.check(b.bridge.requests - bridge_before == 1, "the cut word alone reached the bridge, %llu",
            (unsigned long long)(b.bridge.requests - bridge_before));

    // the host runs it again under a new sequence number
    Bytes again = requests.packets.at("slow_block").second;
    again[2] = 0x00;
    again[3] = 0x30;
    requests.packets["slow_block_again"] = {0x30, again};
    bridge_before = b.bridge.requests;
    Bytes retry = transact(b, requests, "slow_block_again");
    b.check(word_at(retry, 1) == 0x20280000, "cut request run again under a new number");
    b.check(b.bridge.requests - bridge_before == 40, "40 words, %llu",
            (unsigned long long)(b.bridge.requests - bridge_before));

    // reset while the reply goes out: the retry is answered from the stored reply
    executions = b.bridge.executions;
    b.send(request_frame(again));
    b.run_until([&] { return b.receive_idle(); }, 5000);
    b.run_until([&] { return b.in_frame && b.tx_bytes.size() > 30; }, 5000);
    b.check(b.in_frame, "reply on its way when the reset comes");
    b.reset(3);
    cut_frames++;
    b.check(b.bridge.executions == executions, "retry of the completed request not executed");
    Bytes stored = transact(b, requests, "slow_block_again");
    b.check(stored == retry && b.bridge.executions == executions, "stored reply kept through the reset");
  }

  // A block write cut after five words: the cut status carries the index of the word that was
  // out, every word before it was executed, and none after it.
  {
    auto payload = [](uint16_t sequence, const std::vector<uint32_t> &words) {
      Bytes out;
      put32(out, 0x54460000u | sequence);
      for (uint32_t word : words) put32(out, word);
      return out;
    };
    std::vector<uint32_t> words = {2u << 28 | 40u << 16, 0x08000500};
    for (uint32_t i = 0; i < 40; i++) words.push_back(0x1000 + i);
    requests.packets["cut_block"] = {0x31, payload(0x31, words)};
    b.bridge.slow = 40;
    uint64_t before = b.bridge.requests;
    b.send(request_frame(requests.packets.at("cut_block").second));
    b.run_until([&] { return b.bridge.requests - before == 6; }, 20000);
    b.run(5);
    b.reset(5);
    b.run_until([&] { return !b.bridge.pending; }, 2000);
    b.bridge.slow = 0;
    Bytes cut = transact(b, requests, "cut_block");
    uint32_t operation = word_at(cut, 1);
    int executed = 0;
    for (uint32_t i = 0; i < 40; i++) executed += b.bridge.executed[0x08000500 + i];
    b.check((operation >> 16) == 0x2028 && (operation & 7) == 5 && (operation >> 3 & 0xFFF) == 5,
            "block write cut at word 5: 0x%08x", operation);
    b.check(executed == 6 && b.bridge.requests - before == 6,
            "words 0 to 4 done, word 5 executed after the cut, nothing later: %d executed", executed);

    // three operations, the second cut: the first is done, the second and third carry the cut
    // status, the third at word 0 with its read data zero
    words = {2u << 28 | 3u << 16, 0x08000600, 1, 2, 3, 2u << 28 | 10u << 16, 0x08000700};
    for (uint32_t i = 0; i < 10; i++) words.push_back(0x2000 + i);
    words.push_back(1u << 28 | 2u << 16);
    words.push_back(0x08000800);
    requests.packets["cut_operations"] = {0x32, payload(0x32, words)};
    b.bridge.slow = 30;
    before = b.bridge.requests;
    b.send(request_frame(requests.packets.at("cut_operations").second));
    b.run_until([&] { return b.bridge.requests - before == 5; }, 20000);
    b.run(5);
    b.reset(5);
    b.run_until([&] { return !b.bridge.pending; }, 2000);
    b.bridge.slow = 0;
    cut = transact(b, requests, "cut_operations");
    b.check(cut.size() == 4 * 9 && word_at(cut, 0) == 0x54460032 && word_at(cut, 1) == 0x20030000 &&
                word_at(cut, 3) == (0x200A0000 | 1 << 3 | 5) && word_at(cut, 5) == (0x10020000 | 5) &&
                word_at(cut, 6) == 0x08000800 && word_at(cut, 7) == 0 && word_at(cut, 8) == 0,
            "three operations, the second cut at word 1: 0x%08x 0x%08x 0x%08x", word_at(cut, 1),
            word_at(cut, 3), word_at(cut, 5));
    b.check(b.bridge.requests - before == 5, "nothing after the cut word, %llu",
            (unsigned long long)(b.bridge.requests - before));
  }

  // a new board address takes effect from the reply of the request that sets it
  {
    const Bytes new_mac = {0x02, 0x54, 0x46, 0x00, 0x00, 0x09};
    const uint32_t new_ip = 0xC0A8010B;
    Bytes set = Bytes{0x54, 0x46, 0x00, 0x60, 0x20, 0x03, 0x00, 0x00, 0x10, 0x00, 0x01, 0x00};
    put32(set, 0x0254);
    put32(set, 0x46000009);
    put32(set, new_ip);
    b.send(request_frame(set));
    TxFrame frame;
    bool found = b.next_frame(b.reply_cursor, frame, 5000, [](const TxFrame &f) { return Bench::is_udp_from(f, kRequestPort); });
    b.check(found && Bytes(frame.data.begin() + 6, frame.data.begin() + 12) == new_mac &&
                get32(frame.data, 26) == new_ip && ones_sum(frame.data, 14, 34) == 0xFFFF,
            "reply to an address change comes from the new address");
    size_t before = b.transmitted.size();
    b.send(arp_request(kBoardIp));
    b.run(3000);
    b.check(b.transmitted.size() == before, "old address no longer answered");
    b.send(arp_request(new_ip));
    found = b.next_frame(b.reply_cursor, frame, 5000, [](const TxFrame &f) { return get16(f.data, 12) == 0x0806; });
    b.check(found && get32(frame.data, 28) == new_ip && Bytes(frame.data.begin() + 22, frame.data.begin() + 28) == new_mac,
            "new address answered");

    Bytes restore = Bytes{0x54, 0x46, 0x00, 0x61, 0x20, 0x03, 0x00, 0x00, 0x10, 0x00, 0x01, 0x00};
    put32(restore, 0x0254);
    put32(restore, 0x46000001);
    put32(restore, kBoardIp);
    Bytes restore_frame = ethernet(new_mac, kHostMac, 0x0800,
                                   ipv4(kHostIp, new_ip, 17, udp(kHostIp, new_ip, kHostPort, kRequestPort, restore, true)));
    b.send(restore_frame);
    found = b.next_frame(b.reply_cursor, frame, 5000, [](const TxFrame &f) { return Bench::is_udp_from(f, kRequestPort); });
    b.check(found && get32(frame.data, 26) == kBoardIp, "address restored");

    // status, and a counter cleared by a write
    Bytes status = Bytes{0x54, 0x46, 0x00, 0x62, 0x10, 0x01, 0x00, 0x00, 0x10, 0x00, 0x01, 0x08,
                         0x20, 0x01, 0x00, 0x00, 0x10, 0x00, 0x01, 0x13, 0x00, 0x00, 0x00, 0x00,
                         0x10, 0x01, 0x00, 0x00, 0x10, 0x00, 0x01, 0x13};
    requests.packets["status"] = {0x62, status};
    Bytes answer = transact(b, requests, "status");
    b.check(word_at(answer, 3) == 0x0D1, "status: link up and in-band status, 0x%03x", word_at(answer, 3));
    b.check(word_at(answer, 8) == 0, "CRC error counter cleared by a write");
  }

  // frame FIFO overflow while the engine waits on a slow bridge: frames beyond the room are
  // dropped and counted, and the port works again afterwards
  {
    b.bridge.slow = 400;
    Bytes slow = Bytes{0x54, 0x46, 0x00, 0x70, 0x10, 0x14, 0x00, 0x00, 0x08, 0x00, 0x00, 0x00};
    requests.packets["slow_read"] = {0x70, slow};
    b.send(request_frame(slow));
    b.run_until([&] { return b.bridge.pending; }, 5000);
    for (int i = 0; i < 3; i++) b.send(icmp_echo(0x4245, uint16_t(i), 1400));  // more bytes than room
    Bytes too_long = icmp_echo(0x4246, 0, 1600);  // longer than an Ethernet frame
    b.send(too_long);
    for (int i = 0; i < 20; i++) b.send(arp_request(kBoardIp));  // more frames than descriptors
    b.run_until([&] { return b.receive_idle(); }, 40000);
    TxFrame frame;
    bool found = b.next_frame(b.reply_cursor, frame, 40000, [](const TxFrame &f) { return Bench::is_udp_from(f, kRequestPort); });
    b.bridge.slow = 0;
    b.check(found && b.udp_payload(frame).size() == 4 * 23, "slow request answered");
    b.run(60000);
    b.reply_cursor = b.transmitted.size();
    Bytes counters = Bytes{0x54, 0x46, 0x00, 0x71, 0x10, 0x01, 0x00, 0x00, 0x10, 0x00, 0x01, 0x12};
    requests.packets["dropped"] = {0x71, counters};
    Bytes answer = transact(b, requests, "dropped");
    std::printf("overflow: %u frames dropped\n", word_at(answer, 3));
    b.check(word_at(answer, 3) >= 1 + 1 + 1 + 1, "frames dropped for lack of room or length counted: %u",
            word_at(answer, 3));
  }

  // Back-to-back frames with the minimum gap
  {
    Bench::SendOptions tight;
    tight.gap = 12;
    tight.preamble = 7;
    size_t before = b.transmitted.size();
    b.send(arp_request(kBoardIp), tight);
    b.send(icmp_echo(1, 1, 32), tight);
    b.send(request_frame(requests.packets.at("read_register").second), tight);
    b.send(arp_request(kBoardIp), tight);
    b.run_until([&] { return b.receive_idle(); }, 20000);
    b.run(4000);
    size_t answers = 0;
    for (size_t i = before; i < b.transmitted.size(); i++) answers += b.transmitted[i].crc_ok;
    b.check(answers == 4, "four back-to-back frames answered, %zu", answers);
    b.reply_cursor = b.event_cursor = b.transmitted.size();
  }

  // a block read that runs from the management region into the engine's own page: the first
  // two words pass the bridge, the next two are answered locally
  {
    Bytes across = {0x54, 0x46, 0x00, 0x92, 0x10, 0x04, 0x00, 0x00, 0x10, 0x00, 0x00, 0xFE};
    requests.packets["across_page"] = {0x92, across};
    uint64_t bridge_before = b.bridge.requests;
    Bytes answer = transact(b, requests, "across_page");
    b.check(word_at(answer, 1) == 0x10040000 && word_at(answer, 3) == (0x100000FEu ^ 0xA5A5A5A5) &&
                word_at(answer, 4) == (0x100000FFu ^ 0xA5A5A5A5) && word_at(answer, 5) == 0x0254 &&
                word_at(answer, 6) == 0x46000001,
            "block read across into the local page");
    b.check(b.bridge.requests - bridge_before == 2, "two words of it through the bridge, %llu",
            (unsigned long long)(b.bridge.requests - bridge_before));
  }

  // ARP to the board's own MAC address and an echo of 1500 IP bytes are answered. A bad ICMP
  // checksum, another UDP port and a UDP length that disagrees with IPv4 are ignored, and a
  // frame shorter than 64 bytes is dropped, each counted.
  {
    Bytes clear = {0x54, 0x46, 0x00, 0x93, 0x20, 0x03, 0x00, 0x00, 0x10, 0x00, 0x01, 0x12,
                   0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    requests.packets["clear_counters"] = {0x93, clear};
    transact(b, requests, "clear_counters");

    Bytes unicast = arp_request(kBoardIp);
    std::copy(kBoardMac.begin(), kBoardMac.end(), unicast.begin());
    b.send(unicast);
    TxFrame frame;
    bool found = b.next_frame(b.reply_cursor, frame, 5000, [](const TxFrame &f) { return get16(f.data, 12) == 0x0806; });
    b.check(found && frame.crc_ok && Bytes(frame.data.begin(), frame.data.begin() + 6) == kHostMac,
            "ARP request to the board's MAC answered");

    Bytes largest = icmp_echo(0x4247, 1, 1472);
    b.send(largest);
    found = b.next_frame(b.reply_cursor, frame, 8000, [](const TxFrame &f) { return f.data.size() >= 42 && f.data[23] == 1; });
    b.check(found && get16(frame.data, 16) == 1500 && ones_sum(frame.data, 34, 34 + 1480) == 0xFFFF &&
                Bytes(frame.data.begin() + 38, frame.data.begin() + 1514) == Bytes(largest.begin() + 38, largest.end()),
            "echo of 1500 IP bytes");

    size_t before = b.transmitted.size();
    Bytes bad_echo = icmp_echo(0x4248, 2, 40);
    bad_echo[37] ^= 0x01;
    b.send(bad_echo);
    b.send(ethernet(kBoardMac, kHostMac, 0x0800,
                    ipv4(kHostIp, kBoardIp, 17, udp(kHostIp, kBoardIp, kHostPort, kRequestPort + 2,
                                                    requests.packets.at("read_register").second, true))));
    Bytes length_bad = request_frame(requests.packets.at("read_register").second, false);
    length_bad[39] += 4;
    b.send(length_bad);
    Bench::SendOptions short_frame;
    short_frame.pad = false;
    b.send(arp_request(kBoardIp), short_frame);
    b.run_until([&] { return b.receive_idle(); }, 20000);
    b.run(3000);
    b.check(b.transmitted.size() == before, "no answer to ignored or dropped frames");

    Bytes read = {0x54, 0x46, 0x00, 0x94, 0x10, 0x03, 0x00, 0x00, 0x10, 0x00, 0x01, 0x12};
    requests.packets["ignored_counters"] = {0x94, read};
    Bytes answer = transact(b, requests, "ignored_counters");
    b.check(word_at(answer, 3) == 1 && word_at(answer, 4) == 0 && word_at(answer, 5) == 3,
            "dropped %u (1), CRC errors %u (0), ignored %u (3)", word_at(answer, 3), word_at(answer, 4),
            word_at(answer, 5));
  }

  // event errors: the two frames abandoned by resets
  {
    Bytes read = Bytes{0x54, 0x46, 0x00, 0x50, 0x10, 0x01, 0x00, 0x00, 0x10, 0x00, 0x01, 0x17};
    requests.packets["event_errors"] = {0x50, read};
    Bytes counter = transact(b, requests, "event_errors");
    b.check(word_at(counter, 3) == 3, "event errors counted (a bad header and two resets): %u", word_at(counter, 3));
  }

  // A read of ID after each frame that ends short of its IPv4 total length or has no IPv4
  // header. The lengths give every remainder modulo 4 of the bytes after byte 33.
  b.bridge.memory[0x00000000] = kIdentifier;
  int id_reads = 0, ignored_reads = 0;
  auto ignored_count = [&]() -> int64_t {
    Bytes read = {0x54, 0x46, 0x00, uint8_t(0xC0 + ignored_reads), 0x10, 0x01, 0x00, 0x00, 0x10, 0x00, 0x01, 0x14};
    std::string name = "ignored_" + std::to_string(ignored_reads++);
    requests.packets[name] = {read[3], read};
    Bytes answer = transact(b, requests, name);
    return answer.size() == 16 && word_at(answer, 1) == 0x10010000 ? int64_t(word_at(answer, 3)) : -1;
  };
  int64_t ignored = ignored_count();
  auto read_id_after = [&](const std::string &what, int ignored_frames) {
    std::string name = "read_id_" + std::to_string(id_reads++);
    Bytes reply = transact(b, requests, name);
    b.check(word_at(reply, 3) == kIdentifier, "read of ID after %s: %s", what.c_str(),
            reply.empty() ? "no reply" : ("reply " + to_hex(reply)).c_str());
    int64_t now = ignored_count();
    b.check(ignored >= 0 && now == ignored + ignored_frames,
            "RX_IGNORED over %s and the read of ID: %lld to %lld, expected %d more", what.c_str(), (long long)ignored,
            (long long)now, ignored_frames);
    ignored = now;
  };
  for (size_t length = 60; length <= 67; length++) {
    Bytes payload;
    for (size_t i = 14; i < length; i++) payload.push_back(uint8_t(i - 14));  // IPv4 total length 0x0203
    b.send(ethernet(Bytes(6, 0xFF), kHostMac, 0x88B5, payload));
    read_id_after("a broadcast frame of ethertype 0x88B5 and " + std::to_string(length) + " bytes", 1);
  }
  for (size_t length = 61; length <= 65; length++) {
    Bytes request = request_frame(Bytes(100, 0x5A));
    b.send(Bytes(request.begin(), request.begin() + length));
    read_id_after("an IPv4 frame of " + std::to_string(length) + " bytes and total length 128", 1);
  }

  // A frame cut by a reset while it streams to the parser, some ten bytes past byte 33. We cut
  // at eight times a cycle apart to meet every remainder modulo 4, and we cut an echo
  // request, so that an echo reply shows a reset that came too late.
  for (int delay = 40; delay < 48; delay++) {
    size_t sent = b.transmitted.size();
    b.send(icmp_echo(0x4249, uint16_t(delay), 400));
    b.run_until([&] { return b.receive_idle(); }, 5000);
    b.run(delay);
    b.reset(3);
    b.run(1000);
    bool echoed = false;
    for (size_t i = sent; i < b.transmitted.size(); i++) {
      const Bytes &d = b.transmitted[i].data;
      echoed |= d.size() > 23 && get16(d, 12) == 0x0800 && d[23] == 1;
    }
    std::string what = "an echo request cut by a reset " + std::to_string(delay) + " cycles after the frame left the PHY";
    b.check(!echoed, "%s: answered, so not cut", what.c_str());
    read_id_after(what, 0);
  }

  // every frame but the cut ones had a good preamble, FCS and gap
  int bad = 0;
  for (const TxFrame &frame : b.transmitted) bad += !(frame.preamble_ok && frame.crc_ok && frame.gap >= 12);
  b.check(bad == cut_frames, "frames cut by a reset: %d bad of %zu, %d cut", bad, b.transmitted.size(), cut_frames);
  for (const auto &rule : b.violations) b.check(rule.second == 0, "%s: %llu times", rule.first.c_str(),
                                                (unsigned long long)rule.second);
  std::printf("frames: %zu sent by the board, %d event frames, bridge requests %llu\n", b.transmitted.size(),
              event_frames, (unsigned long long)b.bridge.requests);

  requests.save(folder + "/replies.txt");
#if VM_COVERAGE
  if (!coverage_file.empty()) context.coveragep()->write(coverage_file.c_str());
#else
  if (!coverage_file.empty()) b.check(false, "coverage asked of a build without it");
#endif
  std::printf("%llu passed, %llu failed\n", (unsigned long long)b.passed, (unsigned long long)b.failed);
  return b.failed ? 1 : 0;
}
