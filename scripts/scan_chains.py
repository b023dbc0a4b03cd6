#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Trace the scan chains of a layout and describe them
# ============================================================================

import argparse
import glob
import os
import re
import sys

ASYNC_INPUTS = ("core_rst_n", "ahb_hresetn", "jtag_trst_n")

FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDFH")
ASYNC_FLOP = re.compile(r"^DFFASRHQN")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
LATCH = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE = re.compile(r"^TIE")
MUX = re.compile(r"^AO22x")


class DesignError(Exception):
    pass


def clock_port(domain):
    return domain.split("/")[0]


def needs_lockup(launch, capture):
    """A falling-edge flop may feed a rising-edge one directly, and a rising-edge
    flop may feed a falling-edge flop of its own clock."""
    if launch == capture:
        return False
    if launch.endswith("/fall") and not capture.endswith("/fall"):
        return False
    return capture != launch + "/fall"


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        platform = os.path.join(flow_home, "platforms", "asap7")
    return sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))


def read_lef(paths):
    """Pin directions and classes of every macro in the LEF files."""
    masters = {}
    for path in paths:
        try:
            handle = open(path, encoding="utf-8", errors="replace")
        except OSError as error:
            raise DesignError(f"cannot read LEF {path}: {error}")
        macro = None
        pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"pins": {}, "block": False}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and len(words) > 1:
                    macro["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not masters:
        raise DesignError("no LEF macros read")
    return masters


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_statements(path, section):
    """Statements ('- ... ;') of one DEF section, as token lists."""
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise DesignError(f"cannot read DEF {path}: {error}")
    inside = False
    found = False
    tokens = []
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                    found = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section and not tokens:
                break
            for word in words:
                if word == ";":
                    if tokens:
                        yield tokens
                    tokens = []
                elif word.endswith(";") and not word.endswith("\\;"):
                    tokens.append(word[:-1])
                    yield tokens
                    tokens = []
                else:
                    tokens.append(word)
    if not found:
        raise DesignError(f"DEF {path} has no {section} section")


class Design:
    def __init__(self, def_path, lef_paths):
        self.masters = read_lef(lef_paths)
        self.cells = {}
        self.location = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.port_net = {}
        for tokens in def_statements(def_path, "COMPONENTS"):
            if tokens[0] != "-" or len(tokens) < 3:
                continue
            name = unescape(tokens[1])
            self.cells[name] = tokens[2]
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED") and index + 3 < len(tokens):
                    self.location[name] = (int(tokens[index + 2]), int(tokens[index + 3]))
        for tokens in def_statements(def_path, "PINS"):
            if tokens[0] != "-" or len(tokens) < 2:
                continue
            direction = "INPUT"
            for index, token in enumerate(tokens):
                if token == "DIRECTION" and index + 1 < len(tokens):
                    direction = tokens[index + 1]
            self.ports[unescape(tokens[1])] = direction
        for tokens in def_statements(def_path, "NETS"):
            if tokens[0] != "-" or len(tokens) < 2:
                continue
            net = unescape(tokens[1])
            pins = []
            index = 2
            while index + 3 < len(tokens) and tokens[index] == "(":
                owner, pin = unescape(tokens[index + 1]), unescape(tokens[index + 2])
                if owner == "PIN":
                    self.port_net[pin] = net
                    pins.append((None, pin))
                else:
                    self.pin_net[(owner, pin)] = net
                    pins.append((owner, pin))
                index += 4
            self.nets[net] = pins
        if not self.cells:
            raise DesignError(f"DEF {def_path} has no components")
        missing = sorted({master for master in self.cells.values() if master not in self.masters})
        if missing:
            raise DesignError(f"no LEF for cells {', '.join(missing[:10])}")
        self.drivers = {}
        self.loads = {}
        for net, pins in self.nets.items():
            loads = []
            for owner, pin in pins:
                if owner is None:
                    if self.ports.get(pin) == "INPUT":
                        self.drivers[net] = (None, pin)
                    else:
                        loads.append((None, pin))
                elif self.direction(owner, pin) == "OUTPUT":
                    self.drivers[net] = (owner, pin)
                else:
                    loads.append((owner, pin))
            self.loads[net] = loads
        self.clock_roots = {}
        self.reach_memo = {}

    def master(self, cell):
        return self.cells[cell]

    def direction(self, cell, pin):
        return self.masters[self.cells[cell]]["pins"].get(pin, "INPUT")

    def net_of(self, cell, pin):
        return self.pin_net.get((cell, pin))

    def driver(self, net):
        return self.drivers.get(net)

    def flops(self):
        return sorted(cell for cell, master in self.cells.items() if FLOP.match(master))

    def scan_mux(self, flop):
        """The mux in front of an asynchronous-clear flop, if any."""
        net = self.net_of(flop, "D")
        driver = self.driver(net) if net else None
        if driver and driver[0] is not None and MUX.match(self.master(driver[0])):
            return driver[0]
        return None

    def is_mux_for_flop(self, cell):
        net = self.net_of(cell, "Y")
        for owner, pin in self.loads.get(net, ()):
            if owner is not None and pin == "D" and ASYNC_FLOP.match(self.master(owner)):
                return True
        return False

    # ------------------------------------------------------------------------
    # Clock domains
    # ------------------------------------------------------------------------

    def domain(self, cell):
        net = self.net_of(cell, "CLK")
        if net is None:
            raise DesignError(f"{cell} has no clock")
        if net in self.clock_roots:
            return self.clock_roots[net]
        start = net
        inverted = False
        for _ in range(256):
            driver = self.driver(net)
            if driver is None:
                raise DesignError(f"clock net {start} has no driver")
            owner, pin = driver
            if owner is None:
                break
            master = self.master(owner)
            if CLOCK_GATE.match(master):
                net = self.net_of(owner, "CLK")
            elif BUFFER.match(master):
                net = self.net_of(owner, "A")
            elif INVERTER.match(master):
                net = self.net_of(owner, "A")
                inverted = not inverted
            else:
                raise DesignError(f"clock net {start} is driven by {owner} ({master})")
            if net is None:
                raise DesignError(f"clock net {start} ends at an open pin of {owner}")
        root = pin + ("/fall" if inverted else "")
        self.clock_roots[start] = root
        return root

    # ------------------------------------------------------------------------
    # Synchronizer first stages
    # ------------------------------------------------------------------------

    def inputs_of(self, cell):
        master = self.masters[self.master(cell)]
        nets = []
        for pin, direction in master["pins"].items():
            if direction == "INPUT":
                net = self.net_of(cell, pin)
                if net is not None:
                    nets.append(net)
        return nets

    def reach(self, start):
        """Domains of the registers behind a net, and 'live' unless constant."""
        stack = [start]
        children_of = {}
        while stack:
            net = stack[-1]
            if net in self.reach_memo:
                stack.pop()
                continue
            if net in children_of:
                tokens = set()
                for child in children_of.pop(net):
                    tokens |= self.reach_memo.get(child, set())
                self.reach_memo[net] = tokens
                stack.pop()
                continue
            driver = self.driver(net)
            children = []
            leaf = set()
            if driver is not None:
                owner, _ = driver
                if owner is None:
                    leaf = {"~live"}
                else:
                    master = self.master(owner)
                    if self.masters[master]["block"]:
                        leaf = {"~live"}
                    elif SEQUENTIAL.match(master):
                        leaf = {self.domain(owner), "~live"}
                    elif TIE.match(master):
                        leaf = set()
                    elif MUX.match(master) and self.is_mux_for_flop(owner):
                        functional = self.net_of(owner, "B2")
                        children = [functional] if functional else []
                    else:
                        children = self.inputs_of(owner)
            if not children:
                self.reach_memo[net] = leaf
                stack.pop()
                continue
            children_of[net] = children
            for child in children:
                if child not in self.reach_memo and child not in children_of:
                    stack.append(child)
        return self.reach_memo[start]

    def direct_port(self, net):
        for _ in range(64):
            driver = self.driver(net) if net else None
            if driver is None:
                return None
            owner, pin = driver
            if owner is None:
                return pin
            master = self.master(owner)
            if MUX.match(master) and self.is_mux_for_flop(owner):
                net = self.net_of(owner, "B2")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.net_of(owner, "A")
            else:
                return None
        return None

    def first_stage(self, flop):
        """Synchronizer first stage: D reached from another domain, an
        asynchronous input through buffers alone, or a constant D on an
        asynchronous-clear flop."""
        net = self.net_of(flop, "D")
        if net is None:
            return bool(ASYNC_FLOP.match(self.master(flop)))
        own = clock_port(self.domain(flop))
        tokens = self.reach(net)
        if any(not token.startswith("~") and clock_port(token) != own for token in tokens):
            return True
        if self.direct_port(net) in ASYNC_INPUTS:
            return True
        return bool(ASYNC_FLOP.match(self.master(flop))) and "~live" not in tokens

    # ------------------------------------------------------------------------
    # Chains
    # ------------------------------------------------------------------------

    def scan_loads(self, net, parity, seen):
        """Scan inputs, lockup latches and ports fed by a net through buffers."""
        found = []
        pending = [(net, parity)]
        while pending:
            current, current_parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.loads.get(current, ()):
                if owner is None:
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, current_parity))
                    continue
                master = self.master(owner)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", owner, current_parity))
                elif MUX.match(master) and pin == "A2" and self.is_mux_for_flop(owner):
                    output = self.net_of(owner, "Y")
                    for load, load_pin in self.loads.get(output, ()):
                        if load is not None and load_pin == "D" and ASYNC_FLOP.match(self.master(load)):
                            found.append(("flop", load, current_parity))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", owner, current_parity))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = self.net_of(owner, "Y")
                    if output is not None:
                        flip = 1 if INVERTER.match(master) else 0
                        pending.append((output, current_parity ^ flip))
        return found

    def chain_ports(self):
        count = 0
        while f"scan_in[{count}]" in self.ports:
            count += 1
        if count == 0:
            raise DesignError("the design has no scan_in ports")
        return count

    def trace(self, index):
        """Walk chain index from scan_in to scan_out."""
        start = self.port_net.get(f"scan_in[{index}]")
        if start is None:
            raise DesignError(f"scan_in[{index}] is not connected")
        chain = {"index": index, "elements": [], "end": None, "out": None, "errors": []}
        net, parity = start, 0
        seen = set()
        while True:
            loads = self.scan_loads(net, parity, seen)
            if len(loads) != 1:
                where = chain["elements"][-1]["name"] if chain["elements"] else f"scan_in[{index}]"
                if not loads:
                    chain["errors"].append(f"chain {index} stops after {where}")
                else:
                    names = ", ".join(load[1] for load in loads[:4])
                    chain["errors"].append(f"chain {index} forks after {where} into {names}")
                return chain
            kind, name, parity = loads[0]
            if kind == "port":
                chain["end"] = name
                chain["out"] = parity
                return chain
            if kind == "latch":
                chain["elements"].append({"kind": "latch", "name": name, "domain": self.domain(name),
                                          "polarity": parity})
                net = self.net_of(name, "Q")
            else:
                chain["elements"].append({"kind": "flop", "name": name, "domain": self.domain(name),
                                          "polarity": parity, "first": self.first_stage(name)})
                net = self.net_of(name, "QN")
                parity ^= 1
            if net is None:
                chain["errors"].append(f"chain {index} stops at the open output of {name}")
                return chain


def sign(parity):
    return "-" if parity else "+"


def shift_cycles(flops):
    """Shift cycles from scan_in to scan_out. A falling-edge flop behind a
    rising-edge flop of its own clock takes the bit half a period later, in
    the same cycle, so it adds no cycle."""
    cycles = len(flops)
    for index in range(1, len(flops)):
        if flops[index]["domain"] == flops[index - 1]["domain"] + "/fall":
            cycles -= 1
    return cycles


def describe(design, chains, source):
    lines = [
        f"# Scan chains traced from {source}",
        "# polarity: the value a flop holds (Q, the complement of QN) against the bit",
        "# applied at scan_in; out: scan_out against the bit applied cycles before;",
        "# cycles: shift cycles, one less than the flops for each falling-edge flop that",
        "# follows a rising-edge flop of its own clock.",
        "# first: a synchronizer first stage, which never ends a chain or a domain run.",
        "",
        f"chains {len(chains)}",
        "",
        f"{'chain':<6} {'length':>6} {'lockups':>7}  {'out':<3} domains",
    ]
    for chain in chains:
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        latches = [element for element in chain["elements"] if element["kind"] == "latch"]
        domains = []
        for element in flops:
            if not domains or domains[-1] != element["domain"]:
                domains.append(element["domain"])
        out = sign(chain["out"]) if chain["out"] is not None else "?"
        lines.append(f"{chain['index']:<6} {len(flops):>6} {len(latches):>7}  {out:<3} {' '.join(domains)}")
    for chain in chains:
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        out = sign(chain["out"]) if chain["out"] is not None else "?"
        lines += [
            "",
            f"chain {chain['index']} in scan_in[{chain['index']}] out {chain['end']} "
            f"length {len(flops)} cycles {shift_cycles(flops)} polarity {out}",
            f"{'position':<9} {'polarity':<9} {'domain':<10} {'first':<6} instance",
        ]
        position = 0
        for element in chain["elements"]:
            if element["kind"] == "latch":
                lines.append(f"{'lockup':<9} {sign(element['polarity']):<9} {element['domain']:<10} "
                             f"{'':<6} {element['name']}")
            else:
                first = "yes" if element["first"] else ""
                lines.append(f"{position:<9} {sign(element['polarity']):<9} {element['domain']:<10} "
                             f"{first:<6} {element['name']}")
                position += 1
    return "\n".join(lines) + "\n"


def load(def_path, lef_paths):
    design = Design(def_path, default_lefs() + list(lef_paths))
    chains = [design.trace(index) for index in range(design.chain_ports())]
    return design, chains


def main():
    parser = argparse.ArgumentParser(description="Describe the scan chains of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    try:
        design, chains = load(args.def_file, args.lef)
    except DesignError as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1
    errors = [message for chain in chains for message in chain["errors"]]
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(describe(design, chains, args.def_file))
    for message in errors:
        print(f"scan_chains: {message}", file=sys.stderr)
    print(f"scan_chains: {len(chains)} chains written to {args.output}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
