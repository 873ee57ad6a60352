"""Host library for the track finder's Ethernet port: registers, tables and events."""

import collections
import os
import socket
import struct
import time

REQUEST_PORT = 50001
EVENT_PORT = 50002
REQUEST_MAGIC = 0x5446
EVENT_MAGIC = 0x5445

OP_READ = 1
OP_WRITE = 2

STATUS_DONE = 0
STATUS_NO_ADDRESS = 1
STATUS_IN_RESET = 2
STATUS_NO_CLOCK = 3
STATUS_MALFORMED = 4
STATUS_CUT = 5
STATUS_INTERRUPTED = 6
STATUS_TEXT = {
    STATUS_DONE: "done",
    STATUS_NO_ADDRESS: "no such address",
    STATUS_IN_RESET: "target domain in reset, not executed",
    STATUS_NO_CLOCK: "target clock absent",
    STATUS_MALFORMED: "malformed request",
    STATUS_CUT: "cut by an Ethernet reset, the word may have been executed",
    STATUS_INTERRUPTED: "target domain reset during the access, the word may have been executed",
}

# A request and its reply each fit in 1472 bytes of UDP payload.
PAYLOAD_WORDS = 368
DATA_WORDS = 360

RETRY_INTERVAL = 0.1

# host address map (rtl/tf_pkg.sv)
REGION_CORE_REGS = 0x00
REGION_LOCAL = 0x01
REGION_WINDOW = 0x02
REGION_RANK = 0x03
REGION_SRAM = 0x04
REGION_READOUT = 0x05
REGION_FRAME = 0x06
REGION_MGMT = 0x10

REG_ID = 0x000
REG_LANE_ENABLE = 0x002
REG_BXN_OFFSET = 0x003
REG_DT_PHI_SCALE = 0x010
REG_DT_PHI_OFFSET = 0x012
REG_DT_BEND_SCALE = 0x014
REG_DT_ETA = 0x016

# Ethernet registers, region 0x10 offsets 0x100..0x1FF
ETH_BASE = (REGION_MGMT << 24) | 0x100
ETH_MAC_HIGH = ETH_BASE + 0x00
ETH_MAC_LOW = ETH_BASE + 0x01
ETH_IP = ETH_BASE + 0x02
ETH_EVENT_IP = ETH_BASE + 0x03
ETH_EVENT_PORT = ETH_BASE + 0x04
ETH_EVENT_MAC_HIGH = ETH_BASE + 0x05
ETH_EVENT_MAC_LOW = ETH_BASE + 0x06
ETH_EVENT_ENABLE = ETH_BASE + 0x07
ETH_STATUS = ETH_BASE + 0x08
ETH_MDIO = ETH_BASE + 0x09
ETH_COUNTERS = {
    "rx_frames": ETH_BASE + 0x10,
    "tx_frames": ETH_BASE + 0x11,
    "rx_dropped": ETH_BASE + 0x12,
    "rx_crc_errors": ETH_BASE + 0x13,
    "rx_ignored": ETH_BASE + 0x14,
    "request_repeats": ETH_BASE + 0x15,
    "request_malformed": ETH_BASE + 0x16,
    "event_errors": ETH_BASE + 0x17,
}


class ProtocolError(Exception):
    """A packet that does not follow the host port's format."""


class DeviceError(Exception):
    """An operation that the board answered with a status other than done. Words before
    index were executed; the word at index failed, and none after it was executed."""

    def __init__(self, operation, status, index=0):
        self.operation = operation
        self.status = status
        self.index = index
        super().__init__("%s of %d words at 0x%08x, word %d: %s" % (
            "write" if operation.opcode == OP_WRITE else "read", operation.count,
            operation.address, index, STATUS_TEXT.get(status, "status %d" % status)))


class RequestCut(DeviceError):
    """A request cut by an Ethernet reset on the board, whose repeat returned the stored cut
    reply. results holds the reply: operations before the first cut one are complete, that
    one ran up to its index, and the later ones were not started."""

    def __init__(self, operation, index, results):
        self.results = results
        super().__init__(operation, STATUS_CUT, index)


Operation = collections.namedtuple("Operation", "opcode address count data")
# index: the word of the operation at which a failed operation ended, 0 when it is done
Result = collections.namedtuple("Result", "opcode count status address data index", defaults=(0,))
Reply = collections.namedtuple("Reply", "sequence results")


def read_op(address, count=1):
    return Operation(OP_READ, address, count, ())


def write_op(address, data):
    data = tuple(int(word) & 0xFFFFFFFF for word in data)
    return Operation(OP_WRITE, address, len(data), data)


# requests and replies

def check_size(operations):
    """Raise ValueError unless the request and its reply fit in one frame."""
    if not operations:
        raise ValueError("a request needs at least one operation")
    data = sum(op.count for op in operations)
    request = 1 + sum(2 + len(op.data) for op in operations)
    reply = 1 + sum(2 + (op.count if op.opcode == OP_READ else 0) for op in operations)
    if data > DATA_WORDS:
        raise ValueError("%d data words, the limit is %d" % (data, DATA_WORDS))
    if request > PAYLOAD_WORDS or reply > PAYLOAD_WORDS:
        raise ValueError("request of %d or reply of %d words exceeds %d" % (request, reply, PAYLOAD_WORDS))


def build_request(sequence, operations):
    check_size(operations)
    words = [(REQUEST_MAGIC << 16) | (sequence & 0xFFFF)]
    for op in operations:
        if op.opcode not in (OP_READ, OP_WRITE) or not 1 <= op.count <= 0xFFF:
            raise ValueError("bad operation %r" % (op,))
        if op.opcode == OP_WRITE and len(op.data) != op.count:
            raise ValueError("write of %d words carries %d" % (op.count, len(op.data)))
        words.append((op.opcode << 28) | (op.count << 16))
        words.append(op.address & 0xFFFFFFFF)
        words.extend(op.data)
    return struct.pack(">%dI" % len(words), *words)


def _words(payload):
    if len(payload) % 4:
        raise ProtocolError("payload of %d bytes is not whole words" % len(payload))
    return list(struct.unpack(">%dI" % (len(payload) // 4), payload))


def parse_request(payload):
    """Sequence number and operations of a request, or ProtocolError when malformed."""
    words = _words(payload)
    if not words or words[0] >> 16 != REQUEST_MAGIC:
        raise ProtocolError("no request header")
    operations = []
    position = 1
    while position < len(words):
        if position + 2 > len(words):
            raise ProtocolError("operation cut short")
        opcode, count = words[position] >> 28, (words[position] >> 16) & 0xFFF
        if opcode not in (OP_READ, OP_WRITE) or count == 0 or words[position] & 0xFFFF:
            raise ProtocolError("bad operation word 0x%08x" % words[position])
        address = words[position + 1]
        position += 2
        data = ()
        if opcode == OP_WRITE:
            if position + count > len(words):
                raise ProtocolError("write data cut short")
            data = tuple(words[position:position + count])
            position += count
        operations.append(Operation(opcode, address, count, data))
    try:
        check_size(operations)
    except ValueError as error:
        raise ProtocolError(str(error))
    return words[0] & 0xFFFF, operations


def build_reply(sequence, results):
    words = [(REQUEST_MAGIC << 16) | (sequence & 0xFFFF)]
    for result in results:
        words.append((result.opcode << 28) | (result.count << 16) | (result.index << 3) | result.status)
        if result.opcode == 0:
            continue
        words.append(result.address)
        words.extend(result.data)
    return struct.pack(">%dI" % len(words), *words)


def malformed_reply(sequence):
    return build_reply(sequence, [Result(0, 0, STATUS_MALFORMED, 0, ())])


def parse_reply(payload):
    """A reply: its sequence number and one result per operation. A malformed request is
    answered with a single result of opcode 0 and status 4."""
    words = _words(payload)
    if not words or words[0] >> 16 != REQUEST_MAGIC:
        raise ProtocolError("no reply header")
    results = []
    position = 1
    while position < len(words):
        opcode, count = words[position] >> 28, (words[position] >> 16) & 0xFFF
        status, index = words[position] & 0x7, (words[position] >> 3) & 0xFFF
        if words[position] & 0x8000:
            raise ProtocolError("operation word 0x%08x has bit 15 set" % words[position])
        if opcode == 0:
            results.append(Result(0, 0, status, 0, ()))
            position += 1
            continue
        if position + 2 > len(words):
            raise ProtocolError("reply cut short")
        address = words[position + 1]
        position += 2
        data = ()
        if opcode == OP_READ:
            if position + count > len(words):
                raise ProtocolError("read data cut short")
            data = tuple(words[position:position + count])
            position += count
        results.append(Result(opcode, count, status, address, data, index))
    return Reply(words[0] & 0xFFFF, results)


def write_side_effect(address):
    """True when a write to this address does more than store a value, so that writing it
    twice differs from writing it once (doc/interface.rst, Requests with side effects)."""
    region, offset = address >> 24, address & 0xFFFFFF
    if region == REGION_CORE_REGS:
        return 0x20 <= offset <= 0x29 or 0x30 <= offset <= 0x32
    if region == REGION_READOUT:
        return offset in (0x03, 0x04) or 0x10 <= offset <= 0x15
    if region == REGION_FRAME:
        domain, unit, register = (offset >> 12) & 3, (offset >> 4) & 0xFF, offset & 0xF
        if domain in (0, 1) and unit < 26:
            return 0x3 <= register <= 0x6
        if domain == 1 and 32 <= unit <= 36:
            return register == 0x2
        return domain == 2 and unit < 26 and register == 0x1
    if region == REGION_MGMT:
        return offset in (0x001, 0x100, 0x101, 0x102, 0x109) or 0x010 <= offset <= 0x01B \
            or 0x110 <= offset <= 0x117
    return False


def repeat_safe(operations):
    """True when the operations may run twice with the same effect as once: reads, and writes
    to tables and settings."""
    return all(op.opcode == OP_READ
               or not any(write_side_effect((op.address + k) & 0xFFFFFFFF) for k in range(op.count))
               for op in operations)


def reply_matches(reply, operations):
    """True when a reply answers exactly these operations."""
    if len(reply.results) == 1 and reply.results[0].opcode == 0:
        return True
    if len(reply.results) != len(operations):
        return False
    return all(r.opcode == op.opcode and r.count == op.count and r.address == op.address
               for r, op in zip(reply.results, operations))


# transport and device

class UdpTransport:
    """One UDP socket to the board's request port."""

    def __init__(self, address, port=REQUEST_PORT, local_port=0):
        self.target = (address, port)
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("", local_port))

    def send(self, payload):
        self.socket.sendto(payload, self.target)

    def receive(self, timeout):
        """One payload from the request port, or None after timeout seconds."""
        deadline = time.monotonic() + timeout
        while True:
            remaining = deadline - time.monotonic()
            if remaining <= 0:
                return None
            self.socket.settimeout(remaining)
            try:
                payload, sender = self.socket.recvfrom(2048)
            except socket.timeout:
                return None
            if sender[1] == self.target[1]:
                return payload

    def close(self):
        self.socket.close()


class Device:
    """Register access with one request outstanding. A request that gets no reply within
    retry_interval is sent again with the same sequence number, so the board executes it at
    most once and answers a repeat from its stored reply."""

    def __init__(self, transport, retry_interval=RETRY_INTERVAL, retries=20, sequence=None, cut_retries=3):
        self.transport = transport
        self.retry_interval = retry_interval
        self.retries = retries
        self.cut_retries = cut_retries
        self.sequence = (int.from_bytes(os.urandom(2), "big") if sequence is None else sequence) & 0xFFFF
        self.resent = 0
        self.cut_repeats = 0

    def transact(self, operations, check=True):
        """Results of one request. A request cut by an Ethernet reset is sent again under a new
        sequence number when repeat_safe allows it, and raises RequestCut otherwise."""
        for attempt in range(self.cut_retries + 1):
            results = self._exchange(operations)
            cut = [k for k, result in enumerate(results) if result.status == STATUS_CUT]
            if not cut:
                break
            if attempt == self.cut_retries or not repeat_safe(operations):
                raise RequestCut(operations[cut[0]], results[cut[0]].index, results)
            self.cut_repeats += 1
        if check:
            for op, result in zip(operations, results):
                if result.status != STATUS_DONE:
                    raise DeviceError(op, result.status, result.index)
        return results

    def _exchange(self, operations):
        self.sequence = (self.sequence + 1) & 0xFFFF
        payload = build_request(self.sequence, operations)
        for attempt in range(self.retries + 1):
            if attempt:
                self.resent += 1
            self.transport.send(payload)
            deadline = time.monotonic() + self.retry_interval
            while True:
                remaining = deadline - time.monotonic()
                answer = self.transport.receive(max(remaining, 0))
                if answer is None:
                    break
                try:
                    reply = parse_reply(answer)
                except ProtocolError:
                    continue
                if reply.sequence != self.sequence:
                    continue
                if not reply_matches(reply, operations):
                    raise ProtocolError("reply does not answer the request")
                return reply.results
        raise TimeoutError("no reply to request %d after %d attempts" % (self.sequence, self.retries + 1))

    def read(self, address):
        return self.transact([read_op(address)])[0].data[0]

    def write(self, address, value):
        self.transact([write_op(address, [value])])

    def read_block(self, address, count):
        values = []
        while count:
            chunk = min(count, DATA_WORDS)
            values.extend(self.transact([read_op(address, chunk)])[0].data)
            address += chunk
            count -= chunk
        return values

    def write_block(self, address, values):
        values = list(values)
        for start in range(0, len(values), DATA_WORDS):
            self.transact([write_op(address + start, values[start:start + DATA_WORDS])])


# tables

def local_address(table, entry):
    return (REGION_LOCAL << 24) | (table << 13) | entry


def window_address(pair, entry):
    return (REGION_WINDOW << 24) | (pair << 10) | entry


def rank_address(copy, entry):
    return (REGION_RANK << 24) | (copy << 11) | entry


def sram_address(station, entry):
    return (REGION_SRAM << 24) | (station << 19) | entry


def core_register(offset):
    return (REGION_CORE_REGS << 24) | offset


LOCAL_TABLES, LOCAL_DEPTH = 6, 8192
SRAM_TABLES, SRAM_DEPTH = 3, 1 << 19
WINDOW_TABLES, WINDOW_DEPTH = 40, 1024
RANK_COPIES, RANK_DEPTH = 10, 2048


def table_files(sram=True):
    """(file name, entries, bits, address of entry 0 for writing, addresses for read-back)
    for every table file of the model (Tables::save)."""
    files = []
    for table in range(LOCAL_TABLES):
        files.append(("local_%d.hex" % table, LOCAL_DEPTH, 16, local_address(table, 0), [local_address(table, 0)]))
    if sram:
        for station in range(SRAM_TABLES):
            files.append(("sram_%d.hex" % station, SRAM_DEPTH, 18, sram_address(station, 0), [sram_address(station, 0)]))
    for pair in range(WINDOW_TABLES):
        files.append(("window_%02d.hex" % pair, WINDOW_DEPTH, 18, window_address(pair, 0), [window_address(pair, 0)]))
    # A write to any copy of the rank table writes all ten, and each copy is read back.
    files.append(("rank.hex", RANK_DEPTH, 9, rank_address(0, 0),
                  [rank_address(copy, 0) for copy in range(RANK_COPIES)]))
    return files


def parse_hex_table(text, depth, bits, name="table"):
    """Entries of a $readmemh file as the model reads them: blank lines, // comments and
    @address lines are allowed, and without an @address every entry must be present."""
    table = [0] * depth
    address = entries = 0
    addressed = False
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("//", 1)[0]
        for word in line.split():
            try:
                if word.startswith("@"):
                    address = int(word[1:], 16)
                    addressed = True
                    continue
                value = int(word, 16)
            except ValueError:
                raise ValueError("%s:%d: bad word %s" % (name, number, word))
            if value >> bits or address >= depth:
                raise ValueError("%s:%d: bad entry %s" % (name, number, word))
            table[address] = value
            address += 1
            entries += 1
    if not addressed and entries != depth:
        raise ValueError("%s: %d entries, expected %d" % (name, entries, depth))
    return table


REGISTER_FIELDS = {
    "lane_enable": (REG_LANE_ENABLE, 26),
    "bxn_offset": (REG_BXN_OFFSET, 2),
}
for _station in range(2):
    REGISTER_FIELDS["dt_phi_scale_%d" % _station] = (REG_DT_PHI_SCALE + _station, 12)
    REGISTER_FIELDS["dt_phi_offset_%d" % _station] = (REG_DT_PHI_OFFSET + _station, 12)
    REGISTER_FIELDS["dt_bend_scale_%d" % _station] = (REG_DT_BEND_SCALE + _station, 6)
    REGISTER_FIELDS["dt_eta_%d" % _station] = (REG_DT_ETA + _station, 6)
    REGISTER_FIELDS["dt_coarse_eta_%d" % _station] = (REG_DT_ETA + _station, 2)


def parse_registers(text, name="registers.hex"):
    """Register words of registers.hex, {coarse eta, eta} merged into one DT_ETA word."""
    values = {}
    for line in text.splitlines():
        line = line.split("//", 1)[0].split()
        if not line:
            continue
        if len(line) != 2 or line[0] not in REGISTER_FIELDS or line[0] in values:
            raise ValueError("%s: bad line %r" % (name, " ".join(line)))
        value = int(line[1], 16)
        if value >> REGISTER_FIELDS[line[0]][1]:
            raise ValueError("%s: %s out of range" % (name, line[0]))
        values[line[0]] = value
    missing = set(REGISTER_FIELDS) - set(values)
    if missing:
        raise ValueError("%s: missing %s" % (name, ", ".join(sorted(missing))))
    words = {}
    for key, value in values.items():
        offset = REGISTER_FIELDS[key][0]
        if key.startswith("dt_coarse_eta_"):
            words[offset] = words.get(offset, 0) | (value << 6)
        else:
            words[offset] = words.get(offset, 0) | value
    return {core_register(offset): value for offset, value in words.items()}


def load_table(device, name, table, bits, write_base, read_bases):
    """Write the entries of one table from write_base on, then read them back from every
    address in read_bases. Returns (name, entry, written, read) for each entry that reads back
    otherwise."""
    device.write_block(write_base, table)
    mismatches = []
    mask = (1 << bits) - 1
    for base in read_bases:
        for entry, value in enumerate(device.read_block(base, len(table))):
            if value & mask != table[entry]:
                mismatches.append((name, entry, table[entry], value))
    return mismatches


def load_tables(device, directory, sram=True, verify=True):
    """Write every table and register from a model table directory, then read each back.
    Returns a list of (file, entry, written, read) mismatches, empty when all agree."""
    mismatches = []
    for name, depth, bits, write_base, read_bases in table_files(sram):
        with open(os.path.join(directory, name)) as file:
            table = parse_hex_table(file.read(), depth, bits, name)
        mismatches += load_table(device, name, table, bits, write_base, read_bases if verify else [])
    with open(os.path.join(directory, "registers.hex")) as file:
        registers = parse_registers(file.read())
    for address, value in sorted(registers.items()):
        device.write(address, value)
        if verify:
            back = device.read(address)
            if back != value:
                mismatches.append(("registers.hex", address, value, back))
    return mismatches


# events

def split_events(words):
    """Split 16-bit event words into events by their format (header, crossings, trailer).
    Raises ProtocolError when the words do not end on an event boundary."""
    events = []
    position = 0
    while position < len(words):
        start = position
        first = words[position]
        if first >> 8 != 0xF1:
            raise ProtocolError("word %d is 0x%04x, not an event header" % (position, first))
        crossings = 0 if first & 0x30 else first & 7
        suppressed = bool(first & 0x08)
        position += 4
        for _ in range(crossings):
            if position >= len(words):
                raise ProtocolError("event cut short")
            pattern = words[position]
            if suppressed:
                body = 2 * (bin(pattern & 0x3FF).count("1") + bin(pattern >> 13).count("1"))
            else:
                body = 26
            position += 2 + body
        position += 1
        if position > len(words):
            raise ProtocolError("event cut short")
        events.append(list(words[start:position]))
    return events


def parse_event_frame(payload):
    """Frame sequence number and the events of one event frame."""
    if len(payload) < 4 or len(payload) % 2:
        raise ProtocolError("event frame of %d bytes" % len(payload))
    words = struct.unpack(">%dH" % (len(payload) // 2), payload)
    if words[0] != EVENT_MAGIC:
        raise ProtocolError("no event frame header")
    return words[1], split_events(words[2:])


def _csc_stub(first, second):
    return {"half_strip": first >> 8, "pattern": (first >> 4) & 0xF, "lr_bend": (first >> 3) & 1,
            "quality": first & 7, "wire_group": second >> 9, "accelerator": (second >> 8) & 1,
            "csc_id": (second >> 4) & 0xF, "bxn": (second >> 2) & 3, "valid": (second >> 1) & 1}


def _signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def _dt_stub(first, second):
    return {"phi": _signed(first & 0xFFF, 12), "bend": _signed((second >> 7) & 0x1F, 5),
            "quality": (second >> 4) & 7, "bxn": (second >> 2) & 3, "sync": (second >> 1) & 1,
            "second_muon": second & 1}


def unpack_event(words):
    """Fields of one event in the readout format of the specification."""
    header = words[0]
    if len(words) < 5 or header >> 8 != 0xF1 or any(w >> 12 != 0xF for w in words[1:4]):
        raise ProtocolError("bad event header")
    if words[-1] >> 12 != 0xE or words[-1] & 0xFFF != len(words):
        raise ProtocolError("trailer 0x%04x does not count %d words" % (words[-1], len(words)))
    event = {
        "version": (header >> 8) & 0xF, "no_data": bool(header & 0x20), "overflow": bool(header & 0x10),
        "zero_suppressed": bool(header & 0x08), "bx": words[1] & 0xFFF,
        "event_number": (words[2] & 0xFFF) | ((words[3] & 0xFFF) << 12), "crossings": [],
    }
    crossings = 0 if header & 0x30 else header & 7
    position = 4
    for _ in range(crossings):
        pattern, errors = words[position], words[position + 1]
        position += 2
        crossing = {"candidate_present": pattern >> 13, "error": (pattern >> 12) & 1,
                    "bxn": (pattern >> 10) & 3, "stub_present": pattern & 0x3FF,
                    "stub_errors": errors & 0x3FF, "stubs": {}, "candidates": {}}
        for stub in range(10):
            if event["zero_suppressed"] and not (pattern >> stub) & 1:
                continue
            first, second = words[position], words[position + 1]
            position += 2
            crossing["stubs"][stub] = _csc_stub(first, second) if stub < 6 else _dt_stub(first, second)
        for number in range(3):
            if event["zero_suppressed"] and not (pattern >> (13 + number)) & 1:
                continue
            first, second = words[position], words[position + 1]
            position += 2
            crossing["candidates"][number] = {"number": first >> 14, "rank": (first >> 7) & 0x7F,
                                              "sign": (first >> 6) & 1, "phi": (second >> 5) & 0x1F,
                                              "eta": second & 0x1F}
        event["crossings"].append(crossing)
    if position != len(words) - 1:
        raise ProtocolError("event body of %d words, trailer at %d" % (position, len(words) - 1))
    return event


class EventReceiver:
    """Event frames on a local UDP port, with lost frames counted from the frame sequence."""

    def __init__(self, port=EVENT_PORT, address=""):
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind((address, port))
        self.expected = None
        self.lost_frames = 0

    def receive(self, timeout=1.0):
        """Events of the next frame as unpacked dictionaries, or None after timeout."""
        self.socket.settimeout(timeout)
        try:
            payload, _ = self.socket.recvfrom(2048)
        except socket.timeout:
            return None
        sequence, events = parse_event_frame(payload)
        if self.expected is not None and sequence != self.expected:
            self.lost_frames += (sequence - self.expected) & 0xFFFF
        self.expected = (sequence + 1) & 0xFFFF
        return [unpack_event(words) for words in events]

    def close(self):
        self.socket.close()


# commissioning

class CommissioningError(Exception):
    """A commissioning step that failed, numbered as in doc/commissioning.rst."""

    def __init__(self, step, message):
        self.step = step
        super().__init__("step %d: %s" % (step, message))


CROSSING_SECONDS = 1 / 40.08e6
FRAME_BITS = 7
DIVIDER_STEP_BITS = 2
SLIP_STEP_BITS = 2
DIVIDER_SETTINGS = 7
CSC_LANES, LANES = 18, 26
OUTPUT_UNITS = range(32, 37)
SIDES = ("left", "right")

RELEASE_LOWEST, RELEASE_HIGHEST = 5, 4095
OUTPUT_START_LOWEST, OUTPUT_START_HIGHEST = 258, 4095

# The lanes train inside their 128-crossing idle and send the link ID after it, with up to
# 270 ns (11 crossings) between the cables.
TRAINING_CROSSINGS = 128 + 1 + 11 + 8
SEARCH_ATTEMPTS = 32
START_POLLS = 2000
START_POLL_CROSSINGS = 40

MGMT_STATUS = (REGION_MGMT << 24) | 0x000
MGMT_STARTS = {"left": (REGION_MGMT << 24) | 0x016, "right": (REGION_MGMT << 24) | 0x017}
DIVIDER_SLIP = (REGION_MGMT << 24) | 0x007
DIVIDER_SHIFT = {"left": 0, "right": 4}
SIDE_STATE_SHIFT = {"left": 13, "right": 15}

RECEIVER_STATES = ("halted", "waiting for the idle", "walking up", "walking down", "moving to its tap",
                   "aligning", "checking the idle", "waiting for the link ID", "in data")


def lane_register(domain, unit, register):
    return (REGION_FRAME << 24) | (domain << 12) | (unit << 4) | register


RELEASE = lane_register(2, 255, 0)
WINDOW = lane_register(2, 255, 1)
OUTPUT_START = lane_register(1, 255, 2)


def lane_side(lane):
    return "left" if lane < CSC_LANES else "right"


def receiver_register(lane, register):
    return lane_register(SIDES.index(lane_side(lane)), lane, register)


def word_end_bits(arrival, slip):
    """Bit of its side's frame grid at which a lane's word ends."""
    return FRAME_BITS * arrival - gearbox_wait(slip)


def gearbox_wait(slip):
    """Bits between a lane's word end and the frame edge that presents it."""
    # Every IDDR71B ALIGNWD pulse takes the word two bits earlier from the stream.
    return SLIP_STEP_BITS * slip % FRAME_BITS


def divider_setting(wait, wanted):
    """DIVIDER_SLIP that turns a gearbox wait seen at setting 0 into the wanted wait."""
    # Every CLKDIVF ALIGNWD pulse delays the frame edges by one edge-clock cycle.
    for setting in range(DIVIDER_SETTINGS):
        if (wait + DIVIDER_STEP_BITS * setting) % FRAME_BITS == wanted:
            return setting
    raise ValueError("no divider slip gives a wait of %d bits" % wanted)


def lowest_setting(test, start, lowest, highest, step):
    """Lowest setting from lowest to highest that passes test, found from start in steps and
    then by halving. test(setting) gives (verdict, down), with verdict None for a pass, "low"
    for a setting too early and "high" for one too late, and down the step to try below a
    pass. Returns the setting, or None, and the bounds found."""
    failing, late, passing = lowest - 1, highest + 1, None
    setting = start
    for _ in range(SEARCH_ATTEMPTS):
        verdict, down = test(setting)
        if verdict is None:
            passing = setting
        elif verdict == "low":
            failing = setting
        else:
            late = setting
        if passing is not None and passing == failing + 1:
            return passing, (failing, late, passing)

        if passing is None:
            if failing + 1 >= late or failing >= highest:
                break
            setting = min(failing + step, highest) if late > highest else (failing + late) // 2
        elif failing < lowest:
            setting = max(passing - max(down, 1), lowest)
        else:
            setting = (failing + passing) // 2
    return None, (failing, late, passing)


LaneFigures = collections.namedtuple("LaneFigures", "lane side arrival slip tap word_end")


class Commissioning:
    """Settings chosen and figures measured by commission()."""

    def __init__(self):
        self.lanes = {}
        self.latest = {}
        self.planned_divider = {}
        self.divider_slip = None
        self.lowest_release = None
        self.release = None
        self.margin = ""
        self.margin_check = ""
        self.output_start = None
        self.resyncs = 0
        self.notes = []

    def lines(self):
        text = ["lane side  arrival slip tap word end"]
        for lane in sorted(self.lanes):
            figures = self.lanes[lane]
            text.append("%4d %-5s %7d %4d %3d %8d" % (lane, figures.side, figures.arrival, figures.slip,
                                                       figures.tap, figures.word_end))
        for side in SIDES:
            lane = self.latest[side]
            text.append("%s side: latest lane %d, gearbox wait %d bits at divider slip 0 and 1 bit at divider "
                        "slip %d" % (side, lane, gearbox_wait(self.lanes[lane].slip), self.planned_divider[side]))
        if self.divider_slip is None:
            text.append("divider slip: not used")
        else:
            text.append("divider slip: left %d, right %d" % (self.divider_slip["left"],
                                                             self.divider_slip["right"]))
        text.append("release: lowest passing %d, set to %d, %s" % (self.lowest_release, self.release,
                                                                   self.margin))
        text.append("margin check: %s" % self.margin_check)
        text.append("output start: %d" % self.output_start)
        text.append("resyncs: %d" % self.resyncs)
        text.extend("note: %s" % note for note in self.notes)
        return text


def _lane_state_text(lane, status):
    state = status & 0xF
    text = "lane %d %s" % (lane, RECEIVER_STATES[state] if state < len(RECEIVER_STATES) else "in state %d" % state)
    if state == 8 and not (status >> 6) & 1:
        text += ", link ID 0x%03x does not match" % (status >> 20)
    if (status >> 7) & 1:
        text += ", stuck"
    return text


class _Commissioner:

    def __init__(self, device, resync, wait):
        self.device = device
        self.send_resync = resync
        self.wait = wait
        self.result = Commissioning()
        window = device.read(WINDOW)
        self.window = (window & 0x3F, (window >> 8) & 0x3F)

    def resync(self, crossings):
        self.send_resync()
        self.result.resyncs += 1
        self.wait(max(crossings, TRAINING_CROSSINGS))

    def release_wait(self, release):
        return (release + 6) // 3 + 6

    # lanes

    def measure_lanes(self, step):
        down = []
        for lane in range(LANES):
            status = self.device.read(receiver_register(lane, 1))
            if not (status >> 4) & 1:
                down.append(_lane_state_text(lane, status))
                continue
            arrival = self.device.read(receiver_register(lane, 2)) & 0xFFF
            slip = (status >> 16) & 7
            self.result.lanes[lane] = LaneFigures(lane, lane_side(lane), arrival, slip, (status >> 8) & 0x7F,
                                                  word_end_bits(arrival, slip))
        if down:
            raise CommissioningError(step, "lanes not up after the resync: " + "; ".join(down))
        for side in SIDES:
            lanes = [figures for figures in self.result.lanes.values() if figures.side == side]
            self.result.latest[side] = max(lanes, key=lambda figures: (figures.word_end, -figures.lane)).lane

    def check_latest_waits(self, step, wanted):
        for side in SIDES:
            lane = self.result.latest[side]
            status = self.device.read(receiver_register(lane, 1))
            if not (status >> 4) & 1:
                raise CommissioningError(step, "latest lane not up: " + _lane_state_text(lane, status))
            slip = (status >> 16) & 7
            if gearbox_wait(slip) != wanted:
                raise CommissioningError(step, "%s latest lane %d trained to slip %d at divider slip %d, a gearbox "
                                         "wait of %d bits where %d was planned"
                                         % (side, lane, slip, self.result.divider_slip[side], gearbox_wait(slip),
                                            wanted))

    # divider

    def set_divider(self, step, settings):
        try:
            current = self.device.read(DIVIDER_SLIP)
        except DeviceError as error:
            raise CommissioningError(step, "DIVIDER_SLIP (0x%08x) answers '%s', so this board has no divider "
                                     "slip setting; commission with slips=False"
                                     % (DIVIDER_SLIP, STATUS_TEXT.get(error.status, error.status)))
        value = sum(settings[side] << DIVIDER_SHIFT[side] for side in SIDES)
        changed = [side for side in SIDES if (current >> DIVIDER_SHIFT[side]) & 7 != settings[side]]
        starts = {side: self.device.read(MGMT_STARTS[side]) for side in changed}
        self.device.write(DIVIDER_SLIP, value)
        back = self.device.read(DIVIDER_SLIP) & 0x77
        if back != value:
            raise CommissioningError(step, "DIVIDER_SLIP reads 0x%02x after a write of 0x%02x" % (back, value))
        self.result.divider_slip = dict(settings)

        # A changed side restarts its edge clock and divider, counts a start-up and comes up again.
        for _ in range(START_POLLS):
            status = self.device.read(MGMT_STATUS)
            for side in list(changed):
                count = self.device.read(MGMT_STARTS[side])
                if (status >> SIDE_STATE_SHIFT[side]) & 3 == 3 and (count != starts[side] or count == 0xFFFF):
                    changed.remove(side)
            if not changed:
                return
            self.wait(START_POLL_CROSSINGS)
        raise CommissioningError(step, "%s side not up again after its divider slip changed" % " and ".join(changed))

    # release

    def check_release(self, step, release):
        """ID-crossing check of every lane at this release: None when it passes, "low" when a lane
        was read before its write, "high" when a lane was above the occupancy window, and the
        latest lane's occupancy."""
        self.device.write(RELEASE, release)
        self.resync(self.release_wait(release))
        verdict, latest = None, 63
        for lane in range(LANES):
            status = self.device.read(lane_register(2, lane, 0))
            occupancy = status & 0x3F
            if not (status >> 16) & 1:
                raise CommissioningError(step, "the alignment FIFO of lane %d was not checked after the resync "
                                         "(status 0x%08x)" % (lane, status))
            if not (status >> 17) & 1:
                latest = min(latest, occupancy)
            elif self.window[1] < occupancy < 32:
                verdict = verdict or "high"
            else:
                verdict = "low"
        return verdict, latest

    def lowest_release(self, step):
        # The search starts from the latest arrival and steps up by two frames at most, less than
        # the window leaves above 270 ns of skew, because a FIFO that wrapped cannot be told from
        # one that was read too early. Below a pass, the latest lane's occupancy tells how far the
        # release can go down, at 1.5 core cycles a frame.
        latest = max(figures.arrival for figures in self.result.lanes.values())
        start = min(max(3 * latest // 2, RELEASE_LOWEST), RELEASE_HIGHEST)

        def test(release):
            verdict, occupancy = self.check_release(step, release)
            return verdict, (3 * occupancy + 1) // 2

        release, (failing, late, passing) = lowest_setting(test, start, RELEASE_LOWEST, RELEASE_HIGHEST, 3)
        if release is None:
            raise CommissioningError(step, "no release passes the ID-crossing check on every lane: too early up "
                                     "to %d%s%s" % (failing, ", too late from %d" % late if late <= RELEASE_HIGHEST
                                                    else "", ", passes at %d" % passing if passing else ""))
        return release

    # output start

    def lowest_output_start(self, step, release):
        def test(output_start):
            self.device.write(OUTPUT_START, output_start)
            self.resync(output_start // 2 + 8)
            errors = [unit for unit in OUTPUT_UNITS if (self.device.read(lane_register(1, unit, 1)) >> 8) & 1]
            return ("low" if errors else None), 4

        start = max(OUTPUT_START_LOWEST, release * 2 // 3 + 8)
        output_start, (failing, _, passing) = lowest_setting(test, start, OUTPUT_START_LOWEST,
                                                             OUTPUT_START_HIGHEST, 4)
        if output_start is None:
            raise CommissioningError(step, "no output start without the start error: errors up to %d%s"
                                     % (failing, ", none at %d" % passing if passing else ""))
        return output_start


def commission(device, resync, wait=None, slips=True):
    """Find the divider slips, RELEASE and OUTPUT_START of a board from what its lanes report.

    device reads and writes host registers, resync() makes the trigger control send one RESYNC,
    and wait(crossings) lets that many crossings pass (a sleep when not given). With slips=False
    DIVIDER_SLIP is kept at 0 and the release goes one core cycle above the lowest passing one.
    The settings are written to the board and take effect from the next RESYNC. Returns a
    Commissioning, and raises CommissioningError or DeviceError when a step fails."""
    if wait is None:
        def wait(crossings):
            time.sleep(crossings * CROSSING_SECONDS)
    run = _Commissioner(device, resync, wait)
    result = run.result

    # 1: arrivals and slips with both dividers at their start edge
    if slips:
        run.set_divider(1, {"left": 0, "right": 0})
    else:
        try:
            current = device.read(DIVIDER_SLIP)
        except DeviceError:
            result.notes.append("no DIVIDER_SLIP register, both dividers run from their start edge")
        else:
            if current & 0x77:
                run.set_divider(1, {"left": 0, "right": 0})
            result.notes.append("DIVIDER_SLIP kept at 0")
    run.resync(run.release_wait(device.read(RELEASE) & 0xFFF))
    run.measure_lanes(1)

    # 2: divider slips for a latest-lane wait of one bit
    for side in SIDES:
        result.planned_divider[side] = divider_setting(gearbox_wait(result.lanes[result.latest[side]].slip), 1)

    # 3: lowest passing release with the latest lanes one bit later than in operation
    if slips:
        run.set_divider(3, {side: divider_setting(gearbox_wait(result.lanes[result.latest[side]].slip), 2)
                            for side in SIDES})
        run.resync(0)
        run.check_latest_waits(3, 2)
    result.lowest_release = run.lowest_release(3)

    # 4: operating settings, checked once more
    if slips:
        run.set_divider(4, result.planned_divider)
        result.release = result.lowest_release
        result.margin = "latest lanes one bit earlier than at the lowest passing release"
    else:
        result.release = min(result.lowest_release + 1, RELEASE_HIGHEST)
        result.margin = "one core cycle above the lowest passing release"
    verdict, _ = run.check_release(4, result.release)
    if verdict is not None:
        raise CommissioningError(4, "the ID-crossing check fails at release %d, %s" % (
            result.release, "a lane read before its write" if verdict == "low" else "a lane above the window"))
    if slips:
        run.check_latest_waits(4, 1)
    result.margin_check = "passed at release %d" % result.release

    # 5: lowest output start without the start error
    result.output_start = run.lowest_output_start(5, result.release)
    device.write(RELEASE, result.release)
    device.write(OUTPUT_START, result.output_start)
    return result
