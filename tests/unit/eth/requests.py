#!/usr/bin/env python3
"""Request payloads for the Ethernet testbench, built with the host library, and the check of
the replies that the testbench recorded."""

import os
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "host"))
import tfhost  # noqa: E402

BLOCK_BASE = tfhost.window_address(5, 0)
BLOCK = [(0x9E3779B9 * (i + 1)) & 0x3FFFF for i in range(360)]
LANE_ENABLE = 0x2AAAAAA
EVENT_IP = 0xC0A80114  # simulation only
EVENT_HOST_PORT = 40002
EVENT_MAC = 0x020000000002
IDENTIFIER = 0x54460001
ID_READS = 21  # one after each frame that the testbench sends ahead of a request


def well_formed():
    """(name, sequence, operations) of every request built by tfhost."""
    ops = tfhost  # short name for the operation builders
    return [
        ("write_register", 1, [ops.write_op(tfhost.core_register(tfhost.REG_LANE_ENABLE), [LANE_ENABLE])]),
        ("read_register", 2, [ops.read_op(tfhost.core_register(tfhost.REG_LANE_ENABLE))]),
        ("write_block", 3, [ops.write_op(BLOCK_BASE, BLOCK)]),
        ("read_block", 4, [ops.read_op(BLOCK_BASE, 360)]),
        ("local_registers", 5, [ops.read_op(tfhost.ETH_MAC_HIGH, 3), ops.write_op(tfhost.ETH_EVENT_PORT, [1234]),
                                ops.read_op(tfhost.ETH_EVENT_PORT), ops.read_op(tfhost.ETH_BASE + 0xF0)]),
        ("in_reset", 6, [ops.read_op(0x06000010)]),
        ("no_clock", 7, [ops.write_op(0x07000020, [0x12345678])]),
        ("partial", 8, [ops.read_op(0x08FFFFFE, 4), ops.read_op(tfhost.core_register(tfhost.REG_LANE_ENABLE))]),
        ("event_setup", 9, [ops.write_op(tfhost.ETH_EVENT_IP, [EVENT_IP, EVENT_HOST_PORT, EVENT_MAC >> 32,
                                                               EVENT_MAC & 0xFFFFFFFF, 1])]),
        ("after_reset", 10, [ops.read_op(tfhost.core_register(tfhost.REG_LANE_ENABLE))]),
        ("slow_block", 11, [ops.write_op(0x08000100, list(range(40)))]),
        ("counters", 12, [ops.read_op(tfhost.ETH_COUNTERS["rx_frames"], 8)]),
    ] + [("read_id_%d" % number, 0xA0 + number, [ops.read_op(tfhost.core_register(tfhost.REG_ID))])
         for number in range(ID_READS)]


def words(values):
    return struct.pack(">%dI" % len(values), *values)


def malformed():
    """(name, sequence, payload) of requests that break the format."""
    header = lambda sequence: (tfhost.REQUEST_MAGIC << 16) | sequence
    many_reads = [header(26)] + [(1 << 28) | (1 << 16), 0x08000000] * 130
    return [
        ("bad_magic", 20, words([0x12340014, (1 << 28) | (1 << 16), 0x08000000])),
        ("bad_opcode", 21, words([header(21), (3 << 28) | (1 << 16), 0x08000000])),
        ("zero_count", 22, words([header(22), (1 << 28), 0x08000000])),
        ("cut_short", 23, words([header(23), (2 << 28) | (4 << 16), 0x08000000, 1, 2])),
        ("too_many", 24, words([header(24), (2 << 28) | (300 << 16), 0x08000000] + [0] * 300
                               + [(1 << 28) | (61 << 16), 0x08000000])),
        ("odd_length", 25, words([header(25), (1 << 28) | (1 << 16), 0x08000000]) + b"\x00\x00"),
        ("reply_too_big", 26, words(many_reads)),
        ("reserved_bits", 27, words([header(27), (1 << 28) | (1 << 16) | 1, 0x08000000])),
    ]


def write_requests(path):
    with open(path, "w") as file:
        for name, sequence, operations in well_formed():
            file.write("%s %d %s\n" % (name, sequence, tfhost.build_request(sequence, operations).hex()))
        for name, sequence, payload in malformed():
            file.write("%s %d %s\n" % (name, sequence, payload.hex()))


def check_replies(path):
    replies = {}
    with open(path) as file:
        for line in file:
            name, payload = line.split()
            replies.setdefault(name, []).append(bytes.fromhex(payload))

    passed = failed = 0

    def check(condition, what):
        nonlocal passed, failed
        if condition:
            passed += 1
        else:
            failed += 1
            print("FAIL replies: %s" % what)

    requests = {name: (sequence, operations) for name, sequence, operations in well_formed()}
    parsed = {}
    for name, payloads in replies.items():
        try:
            parsed[name] = [tfhost.parse_reply(payload) for payload in payloads]
        except tfhost.ProtocolError as error:
            check(False, "%s does not parse: %s" % (name, error))

    def results(name):
        check(name in parsed, "reply to %s recorded" % name)
        if name not in parsed:
            return None
        reply = parsed[name][0]
        if name in requests:
            sequence, operations = requests[name]
            check(reply.sequence == sequence, "%s sequence %d" % (name, reply.sequence))
            check(tfhost.reply_matches(reply, operations), "%s answers its operations" % name)
        return reply.results

    r = results("write_register")
    if r:
        check(r[0].status == tfhost.STATUS_DONE, "register write done")
    r = results("read_register")
    if r:
        check(r[0].data == (LANE_ENABLE,), "register read back 0x%x" % r[0].data[0])
    r = results("write_block")
    if r:
        check(r[0].status == tfhost.STATUS_DONE and r[0].count == 360, "block write of 360 words done")
        check(len(parsed["write_block"]) >= 2 and all(p == r for p in parsed["write_block"] for r in [parsed["write_block"][0]]),
              "repeated block write answered with the same reply")
        check(len(set(replies["write_block"])) == 1, "repeated reply identical byte for byte")
    r = results("read_block")
    if r:
        check(list(r[0].data) == BLOCK, "block of 360 words read back")
    r = results("local_registers")
    if r:
        check(r[0].data == (0x0254, 0x46000001, 0xC0A8010A), "MAC and IP defaults")
        check(r[1].status == tfhost.STATUS_DONE, "local write done")
        check(r[2].data == (1234,), "local register read back")
        check(r[3].status == tfhost.STATUS_NO_ADDRESS and r[3].data == (0,), "unknown local register")
    r = results("in_reset")
    if r:
        check(r[0].status == tfhost.STATUS_IN_RESET and r[0].data == (0,), "status 2 carried")
    r = results("no_clock")
    if r:
        check(r[0].status == tfhost.STATUS_NO_CLOCK, "status 3 carried")
    r = results("partial")
    if r:
        check(r[0].status == tfhost.STATUS_NO_ADDRESS and r[0].index == 2,
              "block read stops at status 1, word 2")
        check(r[0].data[2:] == (0, 0), "words after the failure are zero")
        check(r[1].status == tfhost.STATUS_DONE and r[1].data == (LANE_ENABLE,), "next operation still runs")
    r = results("after_reset")
    if r:
        check(r[0].status == tfhost.STATUS_DONE, "request right after a reset")
    for number in range(ID_READS):
        r = results("read_id_%d" % number)
        if r:
            check(r[0].status == tfhost.STATUS_DONE and r[0].data == (IDENTIFIER,),
                  "read_id_%d returns the identifier" % number)
    # requests cut by an Ethernet reset, as their repeats returned them
    r = results("slow_block")
    if r:
        check(r[0].status == tfhost.STATUS_CUT and r[0].index == 0, "cut at its first word")
        check(tfhost.repeat_safe(requests["slow_block"][1]), "the host library may send a cut block write again")
    for name in ("cut_block", "cut_operations"):
        check(name in parsed, "reply to %s recorded" % name)
    if "cut_block" in parsed:
        r = parsed["cut_block"][0].results
        check(len(r) == 1 and r[0].status == tfhost.STATUS_CUT and r[0].index == 5, "block write cut at word 5")
    if "cut_operations" in parsed:
        r = parsed["cut_operations"][0].results
        check([x.status for x in r] == [tfhost.STATUS_DONE, tfhost.STATUS_CUT, tfhost.STATUS_CUT]
              and [x.index for x in r] == [0, 1, 0] and r[2].data == (0, 0),
              "three operations: done, cut at word 1, not started")
    for name, sequence, _ in malformed():
        check(name in parsed, "reply to %s recorded" % name)
        if name in parsed:
            reply = parsed[name][0]
            check(len(reply.results) == 1 and reply.results[0].opcode == 0
                  and reply.results[0].status == tfhost.STATUS_MALFORMED, "%s gets status 4" % name)
            check(replies[name][0] == tfhost.malformed_reply(reply.sequence), "%s reply is two words" % name)
    # the host library's answer to a cut: a new number for a request that may run twice, an
    # exception for one that clears a counter
    class CutOnce:
        def __init__(self):
            self.sent = []

        def send(self, payload):
            self.sent.append(payload)

        def receive(self, timeout):
            sequence, operations = tfhost.parse_request(self.sent[-1])
            status = tfhost.STATUS_CUT if len(self.sent) == 1 else tfhost.STATUS_DONE
            return tfhost.build_reply(sequence, [tfhost.Result(op.opcode, op.count, status, op.address,
                                                               (0,) * op.count if op.opcode == tfhost.OP_READ else ())
                                                 for op in operations])

    transport = CutOnce()
    device = tfhost.Device(transport, sequence=100)
    device.write_block(tfhost.window_address(1, 0), [5] * 10)
    numbers = [tfhost.parse_request(payload)[0] for payload in transport.sent]
    check(numbers == [101, 102] and device.cut_repeats == 1, "cut table write sent again under a new number")
    transport = CutOnce()
    device = tfhost.Device(transport, sequence=200)
    try:
        device.write(tfhost.ETH_COUNTERS["rx_frames"], 0)
        check(False, "cut counter clear reported")
    except tfhost.RequestCut as error:
        check(len(transport.sent) == 1 and error.index == 0, "cut counter clear reported, not repeated")

    print("host library replies: %d passed, %d failed" % (passed, failed))
    return passed, failed


if __name__ == "__main__":
    if sys.argv[1] == "write":
        write_requests(sys.argv[2])
    else:
        passed, failed = check_replies(sys.argv[2])
        print("%d passed, %d failed" % (passed, failed))
        sys.exit(1 if failed else 0)
