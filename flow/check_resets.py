#!/usr/bin/env python3
"""Lists every path from a flip-flop set asynchronously across clocks into clocked logic."""

import argparse
import json
import re
import sys
from collections import deque

COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "MULT18X18D", "ALU54B"}
# clock pin and asynchronous set/reset pins of the flip-flops; every other input is clocked
FLOPS = {
    "TRELLIS_FF": ("CLK", ()),            # LSR is asynchronous when SRMODE is ASYNC
    "IFS1P3DX": ("SCLK", ("CD",)),
    "OFS1P3DX": ("SCLK", ("CD",)),
    "OFS1P3BX": ("SCLK", ("PD",)),
    "FD1S3AX": ("CK", ()),
    "FD1S3AY": ("CK", ()),
}
# names that yosys makes up from a cell type, ranked below the design's own names
AUTOMATIC_NAME = re.compile(
    r"_(LUT4|PFUMX|L6MUX21|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|PDPW16KD|MULT18X18D)_")
CLOCK_PINS = ("CLK", "SCLK", "CK", "WCK", "CLKA", "CLKB", "CLKW", "CLKR", "CLKI")


class NetlistError(Exception):
    pass


def string_parameter(cell, name):
    value = cell.get("parameters", {}).get(name, "")
    return value.strip() if isinstance(value, str) else str(value)


def block_ram_clock(cell_type, pin):
    # the clock pin that times a block RAM pin
    if cell_type == "DP16KD":
        if re.fullmatch(r"(DI|AD|CS|DO)A\d+|(CE|OCE|WE|RST)A", pin):
            return "CLKA"
        if re.fullmatch(r"(DI|AD|CS|DO)B\d+|(CE|OCE|WE|RST)B", pin):
            return "CLKB"
    if cell_type == "PDPW16KD":
        if re.fullmatch(r"DI\d+|ADW\d+|BE\d+|CEW|CSW\d+", pin):
            return "CLKW"
        return "CLKR"
    return None


class Netlist:
    def __init__(self, module):
        self.cells = module.get("cells", {})
        if not self.cells:
            raise NetlistError("the top module has no cells")
        self.names = {}
        self.async_reg = set()
        for name, net in module.get("netnames", {}).items():
            hidden = net.get("hide_name", 0)
            attributes = net.get("attributes", {})
            marked = str(attributes.get("async_reg", "0")).lower().strip("0") not in ("", "false")
            for index, bit in enumerate(net.get("bits", [])):
                if not isinstance(bit, int):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                rank = 2 if hidden else 1 if AUTOMATIC_NAME.search(name) else 0
                best = self.names.get(bit)
                if best is None or (best[0], len(best[1])) > (rank, len(label)):
                    self.names[bit] = (rank, label)
                if marked:
                    self.async_reg.add(bit)
        self.drivers = {}
        self.sinks = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell.get("connections", {}).items():
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"cell {cell_name} ({cell.get('type')}): "
                                       f"no direction for pin {pin}")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if direction == "output":
                        self.drivers[bit] = (cell_name, pin_name)
                    else:
                        self.sinks.setdefault(bit, []).append((cell_name, pin_name))
        self.input_ports = set()
        self.output_ports = set()
        for port in module.get("ports", {}).values():
            for bit in port.get("bits", []):
                if isinstance(bit, int):
                    (self.input_ports if port.get("direction") == "input" else self.output_ports).add(bit)

    def net_name(self, bit):
        return self.names.get(bit, (3, f"net {bit}"))[1]

    def pin_bit(self, cell_name, pin):
        bits = self.cells[cell_name]["connections"].get(pin, [])
        return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None

    def output_bits(self, cell_name):
        cell = self.cells[cell_name]
        directions = cell.get("port_directions", {})
        return [bit for pin, bits in cell["connections"].items() if directions.get(pin) == "output"
                for bit in bits if isinstance(bit, int)]

    def input_bits(self, cell_name):
        cell = self.cells[cell_name]
        directions = cell.get("port_directions", {})
        return [bit for pin, bits in cell["connections"].items() if directions.get(pin) != "output"
                for bit in bits if isinstance(bit, int)]

    def cell_label(self, cell_name):
        cell = self.cells[cell_name]
        outputs = self.output_bits(cell_name)
        named = [self.names[bit] for bit in outputs if bit in self.names]
        if named:
            return min(named)[1]
        return cell_name

    def is_flop(self, cell_name):
        return self.cells[cell_name]["type"] in FLOPS

    def async_pins(self, cell_name):
        cell = self.cells[cell_name]
        cell_type = cell["type"]
        if cell_type == "TRELLIS_FF":
            return ("LSR",) if string_parameter(cell, "SRMODE") == "ASYNC" else ()
        if cell_type in FLOPS:
            return FLOPS[cell_type][1]
        if cell_type in ("DP16KD", "PDPW16KD") and string_parameter(cell, "RESETMODE") == "ASYNC":
            return tuple(pin for pin in ("RSTA", "RSTB", "RST") if pin in cell["connections"])
        return ()

    def sink_clock(self, cell_name, pin):
        # clock net that times an input pin, or None for an untimed primitive input
        cell = self.cells[cell_name]
        cell_type = cell["type"]
        if cell_type in FLOPS:
            return self.pin_bit(cell_name, FLOPS[cell_type][0])
        if cell_type == "TRELLIS_DPR16X4":
            return self.pin_bit(cell_name, "WCK")
        clock_pin = block_ram_clock(cell_type, pin)
        if clock_pin:
            return self.pin_bit(cell_name, clock_pin)
        for clock_pin in CLOCK_PINS:
            if clock_pin in cell["connections"]:
                return self.pin_bit(cell_name, clock_pin)
        return None

    def passes_through(self, cell_name, pin):
        cell_type = self.cells[cell_name]["type"]
        if cell_type in COMBINATIONAL:
            return True
        return cell_type == "TRELLIS_DPR16X4" and pin.startswith("RAD")

    def driving_sources(self, bit):
        # (kind, clock, cell) of everything that drives a net, through combinational logic
        sources, seen, queue = [], set(), deque([bit])
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net in self.input_ports:
                sources.append(("pin", None, None))
                continue
            driver = self.drivers.get(net)
            if driver is None:
                continue
            cell_name, pin = driver
            cell = self.cells[cell_name]
            cell_type = cell["type"]
            if cell_type in COMBINATIONAL:
                queue.extend(self.input_bits(cell_name))
            elif cell_type in FLOPS:
                sources.append(("flop", self.sink_clock(cell_name, "D"), cell_name))
            elif cell_type == "TRELLIS_DPR16X4":
                sources.append(("memory", self.pin_bit(cell_name, "WCK"), cell_name))
                queue.extend(bit for pin_name, bits in cell["connections"].items() if pin_name.startswith("RAD")
                             for bit in bits if isinstance(bit, int))
            elif block_ram_clock(cell_type, pin.split("[")[0]):
                sources.append(("memory", self.sink_clock(cell_name, pin.split("[")[0]), cell_name))
            else:
                sources.append(("pin", None, cell_name))
        return sources


def asserted_flops(netlist):
    # flip-flops whose asynchronous set or reset is driven from a pin, another clock or an
    # asynchronously asserted flip-flop, with the reason
    candidates = {}
    for cell_name in netlist.cells:
        for pin in netlist.async_pins(cell_name):
            bit = netlist.pin_bit(cell_name, pin)
            if bit is not None:
                candidates.setdefault(cell_name, []).append(netlist.driving_sources(bit))
    asserted = {}
    changed = True
    while changed:
        changed = False
        for cell_name, source_lists in candidates.items():
            if cell_name in asserted:
                continue
            own_clock = netlist.sink_clock(cell_name, "D")
            for sources in source_lists:
                for kind, clock, source in sources:
                    reason = None
                    if kind == "pin":
                        reason = "a pin" if source is None else f"primitive {netlist.cells[source]['type']}"
                    elif source in asserted:
                        reason = f"asynchronously asserted {netlist.cell_label(source)}"
                    elif clock != own_clock:
                        reason = f"{netlist.cell_label(source)} on clock {netlist.net_name(clock)}"
                    if reason:
                        asserted[cell_name] = reason
                        changed = True
                        break
                if cell_name in asserted:
                    break
    return asserted


def forbidden_paths(netlist, asserted):
    # Every input reached from an asserted flip-flop's output, with the shortest path to it.
    # Allowed are asynchronous set/reset pins, output ports and the data input of a
    # synchronizer flop (output net marked async_reg) reached without logic in between.
    paths = []
    for cell_name in sorted(asserted, key=netlist.cell_label):
        own_clock = netlist.sink_clock(cell_name, "D")
        start = netlist.output_bits(cell_name)
        previous = {bit: None for bit in start}
        queue = deque(start)
        reached = {}
        while queue:
            bit = queue.popleft()
            for sink_cell, pin in netlist.sinks.get(bit, []):
                base_pin = re.sub(r"\[\d+\]$", "", pin)
                if netlist.passes_through(sink_cell, base_pin):
                    for out in netlist.output_bits(sink_cell):
                        if out not in previous:
                            previous[out] = (bit, sink_cell)
                            queue.append(out)
                    continue
                if base_pin in netlist.async_pins(sink_cell):
                    continue
                direct = previous[bit] is None
                if (netlist.is_flop(sink_cell) and pin in ("D", "DI") and direct
                        and any(out in netlist.async_reg for out in netlist.output_bits(sink_cell))):
                    continue
                reached.setdefault((sink_cell, pin), bit)
        order = sorted(reached.items(), key=lambda item: (netlist.cell_label(item[0][0]), item[0][1]))
        for (sink_cell, pin), bit in order:
            hops = []
            net = bit
            while previous[net] is not None:
                net, through = previous[net]
                hops.append(netlist.cells[through]["type"])
            clock = netlist.sink_clock(sink_cell, pin)
            if clock is None:
                where = "untimed primitive input"
            elif clock == own_clock:
                where = "own clock"
            else:
                where = f"clock {netlist.net_name(clock)}"
            paths.append((netlist.cell_label(cell_name), list(reversed(hops)), netlist.cell_label(sink_cell),
                          netlist.cells[sink_cell]["type"], pin, where))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="?", default="build/synth/tf_top.json",
                        help="yosys JSON netlist (default: build/synth/tf_top.json)")
    parser.add_argument("--top", default="tf_top")
    parser.add_argument("--limit", type=int, default=0, help="print at most this many paths (0: all)")
    args = parser.parse_args()

    try:
        with open(args.netlist) as stream:
            design = json.load(stream)
        modules = design.get("modules", {}) if isinstance(design, dict) else {}
        if args.top not in modules:
            raise NetlistError(f"no module {args.top}")
        netlist = Netlist(modules[args.top])
    except (OSError, ValueError, NetlistError, AttributeError, KeyError, TypeError) as error:
        print(f"check_resets: cannot read {args.netlist}: {error}")
        return 2

    asserted = asserted_flops(netlist)
    paths = forbidden_paths(netlist, asserted)

    print(f"check_resets: {len(netlist.cells)} cells, {len(asserted)} asynchronously asserted flip-flops")
    for cell_name in sorted(asserted, key=netlist.cell_label):
        print(f"  asserted: {netlist.cell_label(cell_name)} from {asserted[cell_name]}")
    shown = paths if args.limit <= 0 else paths[:args.limit]
    for source, hops, sink, sink_type, pin, where in shown:
        through = " -> ".join(hops + [""]) if hops else ""
        print(f"  path: {source} -> {through}{sink} ({sink_type} {pin}, {where})")
    if len(shown) < len(paths):
        print(f"  ... {len(paths) - len(shown)} more paths")
    if paths:
        sources = sorted({path[0] for path in paths})
        print(f"check_resets: FAIL, {len(paths)} paths from {len(sources)} asynchronously asserted "
              "flip-flops into clocked inputs")
        return 1
    print("check_resets: PASS, asynchronously asserted flip-flops reach only asynchronous set/reset "
          "pins, synchronizers and output ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
