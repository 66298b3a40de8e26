#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets,
and a routed level to the spare share."""

import argparse
import glob
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Targets from the specification, per level. Utilization is standard-cell area
# (taps and spares in, fill out) over the core less the macro footprints.
TARGETS = {
    "dma_engine": {
        "utilization_pct": 47.0,
        "macro": "fakeregfile_128x64",
        "macro_count": 16,
        "scan_chains": {"clk": [0, 1, 2, 3]},
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "pin_sides": [(r".*", "bottom")],
    },
    "dma_frontend": {
        "utilization_pct": 52.0,
        "macro": "fakeram7_64x256",
        "macro_count": 6,
        "scan_chains": {"clk": [0, 1, 2, 3]},
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "pin_sides": [(r"sub_", "left"), (r".*", "bottom")],
    },
    "dma_top": {
        "partitions": ["u_frontend", "u_engine0", "u_engine1", "u_engine2", "u_engine3"],
        "max_channel_um": 12.0,
        "scan_chains": {"clk": [20], "regclk": [21]},
        "top_layer": "M7",
        "supply_pin_layer": "M9",
        "reserved_layer": "M7",
        "reserved_share": 1.0 / 3.0,
        "reserved_pitch_um": 0.064,
        "pin_sides": [
            (r"mesh_", "bottom"),
            (r"scan_(in|out)\[1?\d\]$", "bottom"),
            (r"(sub_|reg_|clk$|rst_n$|regclk$|regrst_n$|scan_)", "left"),
            (r".*", "any"),
        ],
    },
}
SIGNAL_BOTTOM_LAYER = "M2"
# Cell area as utilization counts it: logic, tree, buffers, taps and spares
NOT_COUNTED = ("FILLER", "DECAP")
SPARE_SHARE_PCT = 2.0
SPARE_DISTANCE_UM = 20.0
# At placement a level's clusters are sized for its routed area, at
# SPARE_AREA_SHARE times (1 + SPARE_AREA_GROWTH) of the cells at global
# placement, rounded up to whole clusters. We keep a ceiling of 1.3 times that
# share, because clusters far beyond it mean that the grid or the growth setting
# went wrong, and extra clusters among the critical logic cost setup margin.
SPARE_PLACED_FLOOR_PCT = SPARE_SHARE_PCT
SPARE_PLACED_CEILING = 1.3
# B0 is the top's design, judged on its own routed layout
ROUTED_ONLY = {"dma_top_b0": "dma_top"}
UTILIZATION_FLOOR_PCT = 15.0
# A reservation over the third is allowed, but every track over it is taken
# from the top's own M7 routing, so a share more than three points over it
# means a wrong stripe width or period.
RESERVED_SHARE_EXCESS = 0.03


class Unreadable(Exception):
    pass


def statements(lines):
    """Yield DEF statements of a section, each joined up to its semicolon."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_make_vars(paths):
    values = {}
    for path in paths:
        if not os.path.exists(path):
            raise Unreadable(f"flow settings {path} missing")
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
            if not match:
                continue
            name, operator, value = match.groups()
            value = value.split("#")[0].strip()
            if operator == "?=" and name in values:
                continue
            if operator == "+=" and name in values:
                value = values[name] + " " + value
            values[name] = value
    for _ in range(4):
        for name, value in values.items():
            values[name] = re.sub(r"\$\(([A-Z0-9_]+)\)", lambda m: values.get(m.group(1), m.group(0)), value)
    return values


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def read_def(path, skip=()):
    if not os.path.exists(path):
        raise Unreadable(f"layout {path} missing")
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "supply_layers": set()}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            word = line.split()[0] if line.split() else ""
            if section is None:
                if word == "UNITS":
                    design["dbu"] = int(line.split()[3])
                elif word == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif word == "ROW":
                    parts = line.split()
                    design["rows"].append((int(parts[3]), int(parts[4]), int(parts[7]), float(parts[11])))
                elif word in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                    section = word
                    body = []
            elif word == "END" and line.split()[1:2] == [section]:
                if section not in skip:
                    parse_section(design, section, body)
                section = None
                body = []
            elif section not in skip:
                body.append(line)
    if section is not None:
        raise Unreadable(f"layout {path} ends inside {section}")
    for key in ("dbu", "die"):
        if key not in design:
            raise Unreadable(f"layout {path} has no {key}")
    return design


def parse_section(design, section, lines):
    for text in statements(lines):
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)", text)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            design["components"][match.group(1)] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            match = re.match(r"- (\S+) \+ NET (\S+)", text)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            design["pins"][match.group(1)] = {
                "net": match.group(2),
                "direction": direction.group(1) if direction else "INPUT",
                "special": "+ SPECIAL" in text,
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
            }
        elif section == "NETS":
            match = re.match(r"- (\S+)", text)
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", text)
        elif section == "BLOCKAGES":
            layer = re.search(r"LAYER (\S+)", text)
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                design["blockages"].append((layer.group(1) if layer else "placement", [int(n) for n in rect]))
        elif section == "SPECIALNETS":
            design["supply_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))


class Checker:
    def __init__(self, level, design, masters, settings, label=None):
        self.level = level
        self.label = label or level
        self.design = design
        self.masters = masters
        self.settings = settings
        self.target = TARGETS[level]
        self.dbu = design["dbu"]
        self.failures = []

    def fail(self, check, message):
        self.failures.append(f"{check}: {message}")

    def note(self, message):
        print(f"  {message}")

    def size(self, name):
        master = self.design["components"][name]["master"]
        if master not in self.masters:
            raise Unreadable(f"no LEF for {master} ({name})")
        info = self.masters[master]
        orient = self.design["components"][name]["orient"] or "N"
        width, height = info["width"], info["height"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return width, height

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.size(name)
        x = component["x"] / self.dbu
        y = component["y"] / self.dbu
        return x, y, x + width, y + height

    def counted(self, component):
        master = self.masters.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for {component['master']}")
        return master["class"] == "CORE" and not component["master"].startswith(NOT_COUNTED)

    def kind(self, name):
        return self.masters[self.design["components"][name]["master"]]["class"]

    def macros(self):
        return sorted(n for n in self.design["components"] if self.kind(n) == "BLOCK")

    def core(self):
        boxes = [(x / self.dbu, y / self.dbu, (x + count * step) / self.dbu, y / self.dbu + 0.27)
                 for x, y, count, step in self.design["rows"]]
        boxes += [self.box(name) for name in self.macros()]
        if not boxes:
            raise Unreadable("no rows and no macros, so no core")
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    # Every component placed
    def check_placed(self):
        unplaced = [n for n, c in self.design["components"].items() if c["status"] == "UNPLACED"]
        if unplaced:
            self.fail("placement", f"{len(unplaced)} components unplaced, such as {unplaced[0]}")

    # Utilization against the target and the flow's own outline setting
    def check_utilization(self):
        if "utilization_pct" not in self.target:
            return
        left, bottom, right, top = self.core()
        macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in map(self.box, self.macros()))
        cell_area = 0.0
        for component in self.design["components"].values():
            if self.counted(component):
                master = self.masters[component["master"]]
                cell_area += master["width"] * master["height"]
        free = (right - left) * (top - bottom) - macro_area
        measured = 100.0 * cell_area / free
        target = self.target["utilization_pct"]
        self.note(f"utilization {measured:.1f}% (target {target:.0f}%), core {right - left:.2f} x {top - bottom:.2f} um")
        if measured > target + 1.0:
            self.fail("utilization", f"{measured:.1f}% over the target of {target:.0f}%")
        if measured < target - UTILIZATION_FLOOR_PCT:
            self.fail("utilization", f"{measured:.1f}%, so the outline is far larger than the target of {target:.0f}% needs")
        setting = float(self.settings.get("OUTLINE_UTILIZATION", "nan")) * 100.0
        if abs(setting - target) > 0.01:
            self.fail("utilization", f"flow setting OUTLINE_UTILIZATION is {setting / 100:.2f}, target {target / 100:.2f}")

    # Pins on their edges
    def check_pin_sides(self):
        left, bottom, right, top = [v / self.dbu for v in self.design["die"]]
        wrong = {}
        for name, pin in self.design["pins"].items():
            if pin["special"]:
                continue
            if pin["x"] is None:
                self.fail("pins", f"{name} unplaced")
                continue
            x, y = pin["x"] / self.dbu, pin["y"] / self.dbu
            edges = {"left": abs(x - left), "right": abs(x - right), "bottom": abs(y - bottom), "top": abs(y - top)}
            edge = min(edges, key=edges.get)
            if edges[edge] > 0.5:
                self.fail("pins", f"{name} is not on an edge")
                continue
            for pattern, side in self.target["pin_sides"]:
                if re.match(pattern, name):
                    if side not in ("any", edge):
                        wrong.setdefault(side, []).append(f"{name} ({edge})")
                    break
        for side, names in wrong.items():
            self.fail("pins", f"{len(names)} pins belong on the {side} edge, such as {names[0]}")

    # Routing layers of the flow settings and the supply pins
    def check_layers(self):
        top_layer = self.target["top_layer"]
        if self.settings.get("MAX_ROUTING_LAYER") != top_layer:
            self.fail("layers", f"MAX_ROUTING_LAYER is {self.settings.get('MAX_ROUTING_LAYER')}, target {top_layer}")
        if self.settings.get("MIN_ROUTING_LAYER") != SIGNAL_BOTTOM_LAYER:
            self.fail("layers", f"MIN_ROUTING_LAYER is {self.settings.get('MIN_ROUTING_LAYER')}, target {SIGNAL_BOTTOM_LAYER}")
        supply_layer = self.target.get("supply_pin_layer")
        if supply_layer:
            layers = {pin["layer"] for pin in self.design["pins"].values() if pin["special"]}
            if layers != {supply_layer}:
                self.fail("layers", f"supply pins on {sorted(l for l in layers if l) or 'nothing'}, target {supply_layer}")
            above = sorted(l for l in self.design["supply_layers"] if int(l[1:]) > int(supply_layer[1:]))
            if above:
                self.fail("layers", f"supply wires on {above}, above {supply_layer}")

    # Macros of a partition: count, orientation and columns
    def check_partition_macros(self):
        names = [n for n in self.macros() if self.design["components"][n]["master"] == self.target["macro"]]
        if len(names) != self.target["macro_count"]:
            self.fail("macros", f"{len(names)} {self.target['macro']}, target {self.target['macro_count']}")
            return
        for name in names:
            if self.design["components"][name]["status"] not in ("FIXED", "FIRM", "COVER"):
                self.fail("macros", f"{name} is not fixed")
        left, bottom, right, top = self.core()
        if self.level == "dma_engine":
            self.check_engine_macros(names, left, right, top)
        else:
            self.check_frontend_macros(names, left, right)

    def check_engine_macros(self, names, left, right, top):
        channel = float(self.settings.get("SRAM_CHANNEL", "nan"))
        columns = {}
        for name in names:
            if self.design["components"][name]["orient"] != "N":
                self.fail("macros", f"{name} turned {self.design['components'][name]['orient']}, its pins must face west")
            columns.setdefault(round(self.box(name)[0], 2), []).append(name)
        if len(columns) != 8 or any(len(c) != 2 for c in columns.values()):
            self.fail("macros", f"{len(columns)} columns, target eight lane columns of two")
            return
        xs = sorted(columns)
        width = self.size(names[0])[0]
        for index, x in enumerate(xs):
            expected = left + channel + index * (width + channel)
            if abs(x - expected) > 0.1:
                self.fail("macros", f"column {index} at x {x:.2f}, target {expected:.2f} (channel {channel} um)")
            boxes = sorted((self.box(n) for n in columns[x]), key=lambda b: b[1])
            if abs(boxes[1][3] - top) > 0.1:
                self.fail("macros", f"column {index} stands {top - boxes[1][3]:.2f} um below the north edge")
            if abs(boxes[0][3] - boxes[1][1]) > 0.1:
                self.fail("macros", f"column {index}: the banks do not abut")
        lane_names = [sorted(columns[x], key=lambda n: -self.box(n)[1]) for x in xs]
        for lane, (upper, lower) in enumerate(lane_names):
            numbers = lambda n: [int(i) for i in re.findall(r"\d+", n)][-2:]
            if sorted(numbers(upper)) != sorted([0, lane]) or sorted(numbers(lower)) != sorted([1, lane]):
                self.fail("macros", f"column {lane} holds {upper} over {lower}, target lane {lane}, bank 0 over bank 1")

    def check_frontend_macros(self, names, left, right):
        west = [n for n in names if abs(self.box(n)[0] - left) < 0.5]
        east = [n for n in names if abs(self.box(n)[2] - right) < 0.5]
        if len(west) != 3 or len(east) != 3:
            self.fail("macros", f"{len(west)} on the west edge and {len(east)} on the east, target three each")
            return
        for name in west:
            if self.design["components"][name]["orient"] != "FN":
                self.fail("macros", f"{name} on the west edge must be mirrored (FN), not {self.design['components'][name]['orient']}")
        for name in east:
            if self.design["components"][name]["orient"] != "N":
                self.fail("macros", f"{name} on the east edge must be unmirrored (N), not {self.design['components'][name]['orient']}")
        lane = min(self.box(n)[0] for n in east) - max(self.box(n)[2] for n in west)
        self.note(f"central logic lane {lane:.1f} um")
        if lane < 20.0:
            self.fail("macros", f"central lane {lane:.1f} um, too narrow for the logic")

    # Keep-outs: no standard cell on a macro or in an engine pin channel
    def check_keepouts(self):
        keepouts = [self.box(n) for n in self.macros()]
        if self.level == "dma_engine":
            channel = float(self.settings.get("SRAM_CHANNEL", "nan"))
            keepouts += [(b[0] - channel, b[1], b[0], b[3]) for b in map(self.box, self.macros())]
        inside = []
        for name, component in self.design["components"].items():
            if self.kind(name) != "CORE" or component["x"] is None:
                continue
            x1, y1, x2, y2 = self.box(name)
            for k in keepouts:
                if x1 < k[2] - 1e-3 and k[0] < x2 - 1e-3 and y1 < k[3] - 1e-3 and k[1] < y2 - 1e-3:
                    inside.append(name)
                    break
        if inside:
            self.fail("keep-outs", f"{len(inside)} cells on a macro or in a pin channel, such as {inside[0]}")

    # The top: partitions in one row over the strip, channels, reserved M7 tracks
    def check_top(self):
        left, bottom, right, top = [v / self.dbu for v in self.design["die"]]
        boxes = []
        for name in self.target["partitions"]:
            if name not in self.design["components"]:
                self.fail("macros", f"partition {name} missing")
                return
            boxes.append((name, self.box(name)))
        for (name, box), (next_name, next_box) in zip(boxes, boxes[1:]):
            if next_box[0] < box[2]:
                self.fail("macros", f"{next_name} is not east of {name}")
            elif next_box[0] - box[2] > self.target["max_channel_um"]:
                self.fail("macros", f"channel of {next_box[0] - box[2]:.1f} um between {name} and {next_name}")
        bottoms = {round(b[1], 2) for _, b in boxes}
        if len(bottoms) != 1:
            self.fail("macros", f"partitions do not stand on one line: bottoms {sorted(bottoms)}")
        strip = min(bottoms) - bottom
        self.note(f"strip {strip:.1f} um high")
        mesh = [p for n, p in self.design["pins"].items() if n.startswith("mesh_") and p["x"] is not None]
        under = (dict(boxes)["u_engine1"][0], dict(boxes)["u_engine2"][2])
        outside = [p for p in mesh if not under[0] <= p["x"] / self.dbu <= under[1]]
        if outside:
            self.fail("pins", f"{len(outside)} mesh pins outside the span of u_engine1 and u_engine2")

    # Reserved M7 tracks: at least a third across the outline, in an even pattern
    def check_reservation(self):
        left, bottom, right, top = [v / self.dbu for v in self.design["die"]]
        reserved = self.target["reserved_layer"]
        floor = self.target["reserved_share"]
        stripes = sorted(r for layer, r in self.design["blockages"] if layer == reserved)
        area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in stripes) / self.dbu ** 2
        share = area / ((right - left) * (top - bottom))
        tracks = (right - left) / self.target["reserved_pitch_um"]
        counted = f"{share * tracks:,.1f} of {tracks:,.1f} tracks, a third being {tracks * floor:,.1f}"
        self.note(f"{reserved} reserved {100 * share:.2f}% in {len(stripes)} stripes, {counted}")
        if share < floor:
            self.fail("layers", f"{100 * share:.2f}% of {reserved} reserved, under a third ({counted})")
        elif share > floor + RESERVED_SHARE_EXCESS:
            self.fail("layers", f"{100 * share:.2f}% of {reserved} reserved, more than "
                      f"{100 * RESERVED_SHARE_EXCESS:.0f} points over a third ({counted})")
        for first, second in zip(stripes, stripes[1:]):
            if second[0] < first[2] and second[1] < first[3] and first[1] < second[3]:
                self.fail("layers", f"{reserved} stripes overlap at x = {second[0] / self.dbu:.3f} um, so their area counts twice")
                break
        pitches = {stripes[i + 1][0] - stripes[i][0] for i in range(len(stripes) - 1)}
        if len(pitches) > 1:
            self.fail("layers", f"{reserved} reservation is not an even pattern ({len(pitches)} pitches)")

    # Scan chains: count, one clock each, every scan flop on exactly one
    def check_chains(self):
        drivers, loads = {}, {}
        for net, connections in self.design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    if self.design["pins"][pin]["direction"] == "INPUT":
                        drivers[net] = ("PIN", pin)
                    else:
                        loads.setdefault(net, []).append(("PIN", pin))
                    continue
                master = self.masters[self.design["components"][instance]["master"]]
                if master["pins"].get(pin) == "OUTPUT":
                    drivers[net] = (instance, pin)
                else:
                    loads.setdefault(net, []).append((instance, pin))
        net_of = {}
        for net, connections in self.design["nets"].items():
            for instance, pin in connections:
                net_of[(instance, pin)] = net

        scan_flops = {n for n, c in self.design["components"].items() if c["master"].startswith("SDF")}
        seen = {}
        for clock, indices in self.target["scan_chains"].items():
            for index in indices:
                chain = self.trace_chain(index, net_of, loads)
                if chain is None:
                    continue
                clocks = {self.clock_of(flop, net_of, drivers) for flop in chain}
                if clocks != {clock}:
                    self.fail("chains", f"chain {index} on clocks {sorted(c or 'none' for c in clocks)}, target {clock}")
                pattern = self.settings.get("SCAN_NOT_LAST")
                if pattern and chain and re.search(pattern, chain[-1]):
                    self.fail("chains", f"chain {index} ends on {chain[-1]}, a synchronizer's first stage")
                for flop in chain:
                    if flop in seen:
                        self.fail("chains", f"{flop} on chains {seen[flop]} and {index}")
                    seen[flop] = index
                self.note(f"chain {index} on {clock}: {len(chain)} flops")
        missing = sorted(scan_flops - set(seen))
        if missing:
            self.fail("chains", f"{len(missing)} scan flops on no chain, such as {missing[0]}")
        configured = sum((entry.split(":")[1].split(",") for entry in self.settings.get("SCAN_CHAINS", "").split()), [])
        expected = [str(i) for indices in self.target["scan_chains"].values() for i in indices]
        if sorted(configured) != sorted(expected):
            self.fail("chains", f"flow setting SCAN_CHAINS names chains {configured}, target {expected}")

    def trace_chain(self, index, net_of, loads):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        if net is None:
            self.fail("chains", f"scan_in[{index}] drives nothing")
            return None
        chain = []
        for _ in range(len(self.design["components"]) + 1):
            ends, flops = self.scan_loads(net, loads, net_of)
            if f"scan_out[{index}]" in ends:
                return chain
            if len(flops) != 1:
                self.fail("chains", f"chain {index} breaks after {len(chain)} flops ({len(flops)} scan inputs on net {net})")
                return None
            chain.append(flops[0])
            net = net_of.get((flops[0], "QN"))
            if net is None:
                self.fail("chains", f"chain {index} breaks at {flops[0]}, whose QN is open")
                return None
        self.fail("chains", f"chain {index} loops")
        return None

    def scan_loads(self, net, loads, net_of):
        """Scan inputs and scan_out ports behind a net, through buffers and inverters that repair added."""
        ends, flops = [], []
        nets = [net]
        for _ in range(8):
            following = []
            for current in nets:
                for instance, pin in loads.get(current, []):
                    if instance == "PIN":
                        ends.append(pin)
                    elif pin == "SI":
                        flops.append(instance)
                    elif re.match(r"(BUF|HB|INV)", self.design["components"][instance]["master"]):
                        following.append(net_of.get((instance, "Y")))
            nets = [n for n in following if n]
            if not nets:
                break
        return ends, flops

    def clock_of(self, flop, net_of, drivers):
        net = net_of.get((flop, "CLK"))
        for _ in range(32):
            driver = drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            master = self.design["components"][instance]["master"]
            source = "CLK" if master.startswith("ICG") else "A"
            net = net_of.get((instance, source))
        return None

    # Spares: area share and reach from every flop
    def check_spares(self, routed=False):
        clusters = {}
        total = 0.0
        for name, component in self.design["components"].items():
            if not self.counted(component):
                continue
            master = self.masters[component["master"]]
            area = master["width"] * master["height"]
            total += area
            match = re.match(r"spare_(\d+)_", name)
            if match:
                clusters.setdefault(match.group(1), []).append((name, area))
        if not clusters:
            self.fail("spares", "no spare clusters")
            return
        spare_area = sum(a for members in clusters.values() for _, a in members)
        share = 100.0 * spare_area / total
        self.note(f"spares {len(clusters)} clusters, {spare_area:.2f} um2, {share:.2f}% of {total:.1f} um2 "
                  "of standard cells (logic, tree, buffers, taps and spares in, fill and decap out)")
        if routed:
            if share < SPARE_SHARE_PCT:
                self.fail("spares", f"{self.label} at {share:.2f}% of counted cell area, under {SPARE_SHARE_PCT:.1f}%")
        else:
            growth = float(self.settings.get("SPARE_AREA_GROWTH", "0") or 0)
            high = 100.0 * float(self.settings["SPARE_AREA_SHARE"]) * (1.0 + growth) * SPARE_PLACED_CEILING
            if share < SPARE_PLACED_FLOOR_PCT:
                self.fail("spares", f"{self.label} at {share:.2f}% of counted cell area, under {SPARE_PLACED_FLOOR_PCT:.1f}%")
            elif share > high:
                self.fail("spares", f"{self.label} at {share:.2f}% of counted cell area, over {high:.2f}% "
                          f"(SPARE_AREA_GROWTH {growth:g})")
        centres = []
        for members in clusters.values():
            points = [self.centre(n) for n, _ in members]
            centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
        far = []
        farthest = 0.0
        for name, component in self.design["components"].items():
            if re.match(r"(SDF|DFF)", component["master"]) and not name.startswith("spare_"):
                x, y = self.centre(name)
                distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
                farthest = max(farthest, distance)
                if distance > SPARE_DISTANCE_UM:
                    far.append(name)
        self.note(f"farthest flop {farthest:.2f} um from a cluster centre (limit {SPARE_DISTANCE_UM:.0f} um)")
        if far:
            self.fail("spares", f"{len(far)} flops farther than {SPARE_DISTANCE_UM:.0f} um from a cluster, such as {far[0]}")

    def centre(self, name):
        x1, y1, x2, y2 = self.box(name)
        return (x1 + x2) / 2.0, (y1 + y2) / 2.0

    def run(self):
        self.check_placed()
        self.check_utilization()
        self.check_pin_sides()
        self.check_layers()
        if self.level == "dma_top":
            self.check_reservation()
            self.check_top()
        else:
            self.check_partition_macros()
            self.check_keepouts()
        self.check_chains()
        self.check_spares()
        return self.failures

    def run_routed(self):
        self.check_placed()
        self.check_spares(routed=True)
        return self.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS) + sorted(ROUTED_ONLY))
    parser.add_argument("--def", dest="def_file", help="placed DEF (default: the level's placed DEF, or its routed DEF with --routed)")
    parser.add_argument("--settings", help="flow settings (default: flow/LEVEL/config.mk)")
    parser.add_argument("--routed", action="store_true", help="check only placement and the spares of a routed DEF")
    parser.add_argument("--handoff", default=os.path.join(ROOT, "build", "handoff"),
                        help="folder of the partitions' hand-off views (default: build/handoff)")
    arguments = parser.parse_args()

    label = arguments.level
    level = ROUTED_ONLY.get(label, label)
    if label in ROUTED_ONLY and not arguments.routed:
        parser.error(f"{label} is checked on its routed layout only (--routed)")
    if arguments.routed:
        def_file = arguments.def_file or os.path.join(ROOT, "build", "route", label, f"{level}.def")
    else:
        def_file = arguments.def_file or os.path.join(ROOT, "build", "pnr", level, f"{level}.place.def")
    settings_file = arguments.settings or os.path.join(ROOT, "flow", level, "config.mk")
    print(f"check_floorplan {label}{' routed' if arguments.routed else ''}: {def_file}")
    try:
        settings = read_make_vars([os.path.join(ROOT, "flow", "common.mk"), settings_file])
        lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
        lefs += [os.path.join(PLATFORM, "lef", f) for f in ("fakeregfile_128x64.lef", "fakeram7_64x256.lef")]
        lefs += glob.glob(os.path.join(arguments.handoff, "dma_engine", "*.lef"))
        lefs += glob.glob(os.path.join(arguments.handoff, "dma_frontend", "*.lef"))
        masters = read_lefs(lefs)
        if arguments.routed:
            design = read_def(def_file, skip=("NETS", "SPECIALNETS"))
            failures = Checker(level, design, masters, settings, label).run_routed()
        else:
            design = read_def(def_file)
            failures = Checker(level, design, masters, settings, label).run()
    except (Unreadable, OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL unreadable: {type(error).__name__}: {error}")
        return 2
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{label}: {'pass' if not failures else f'{len(failures)} misses'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
