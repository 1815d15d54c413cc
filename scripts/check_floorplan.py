#!/usr/bin/env python3
"""Floorplan and scan check of a placed DEF against the flow's settings."""

import argparse
import collections
import fnmatch
import os
import re
import subprocess
import sys

CHECKS = ["outline", "utilization", "halos", "pins", "macros", "chains", "layers"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FILL = re.compile(r"^(FILLER|DECAP)")
DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class CheckError(Exception):
    pass


def read_settings(path):
    """Evaluate the Tcl settings and return every variable as a string."""
    script = (
        "source {" + path + "}\n"
        "foreach name [lsort [info vars]] {\n"
        "    if {[array exists $name]} continue\n"
        "    puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode:
        raise CheckError(f"settings {path} could not be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    """Split a flat or once-nested Tcl list of plain words."""
    words = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
            else:
                words.append(current.strip())
                current = ""
        elif char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if depth:
        raise CheckError("unbalanced braces in a settings list")
    if current:
        words.append(current)
    return words


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    classes.setdefault(name, " ".join(words[1:]).rstrip(" ;"))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Read the parts of a DEF that the checks use."""
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "routes": collections.Counter(), "special_layers": set(),
              "vias": {}, "via_uses": collections.Counter(), "special_signal_layers": collections.Counter()}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise CheckError("DEF has no UNITS")
    design["dbu"] = int(match.group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise CheckError("DEF has no rectangular DIEAREA")
    design["die"] = tuple(int(value) for value in match.groups())

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else None

    components = section("COMPONENTS")
    if components is not None:
        for statement in components.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-":
                raise CheckError(f"unparsed component: {statement.strip()[:80]}")
            entry = {"master": words[2], "status": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                    entry["status"] = word
                    if word != "UNPLACED":
                        entry["x"] = int(words[index + 2])
                        entry["y"] = int(words[index + 3])
                        entry["orient"] = words[index + 5]
            design["components"][unescape(words[1])] = entry

    pins = section("PINS")
    if pins is not None:
        for statement in pins.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-":
                raise CheckError(f"unparsed pin: {statement.strip()[:80]}")
            entry = {"use": "SIGNAL", "layers": []}
            for index, word in enumerate(words):
                if word == "USE":
                    entry["use"] = words[index + 1]
                elif word == "LAYER":
                    entry["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    entry["x"] = int(words[index + 2])
                    entry["y"] = int(words[index + 3])
            design["pins"][unescape(words[1])] = entry

    nets = section("NETS")
    if nets is not None:
        for statement in nets.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-":
                raise CheckError(f"unparsed net: {statement.strip()[:80]}")
            connections = []
            for found in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
                connections.append((unescape(found.group(1)), unescape(found.group(2))))
            design["nets"][unescape(words[1])] = connections
            for found in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d|Pad)", statement):
                design["routes"][found.group(1)] += 1
            for found in re.finditer(r"\)\s+([A-Za-z]\w*)", statement):
                if found.group(1) not in ("RECT", "NEW", "VIRTUAL", "MASK"):
                    design["via_uses"][found.group(1)] += 1

    # Read the supply wires, and any signal written among the special nets
    special = section("SPECIALNETS")
    if special is not None:
        for statement in special.split(";"):
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            for found in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d|Pad)", statement):
                design["special_layers"].add(found.group(1))
                if not use or use.group(1) not in ("POWER", "GROUND"):
                    design["special_signal_layers"][found.group(1)] += 1

    # Read the layers of the vias that the DEF defines
    vias = section("VIAS")
    if vias is not None:
        for statement in vias.split(";"):
            words = statement.split()
            if not words:
                continue
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
            found = [layers.group(1), layers.group(2)] if layers else re.findall(r"\+\s*RECT\s+(M\d|Pad)", statement)
            design["vias"][unescape(words[1])] = found

    return design


def read_tech_vias(path):
    """Return {via: metal layers} of the technology LEF's fixed vias."""
    vias = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = []
            elif name and words and words[0] == "LAYER" and re.match(r"(M\d|Pad)$", words[1]):
                vias[name].append(words[1])
            elif name and words[:2] == ["END", name]:
                name = None
    return vias


def component_box(entry, sizes, dbu):
    width, height = sizes[entry["master"]]
    width, height = round(width * dbu), round(height * dbu)
    if DEF_ORIENT.get(entry["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self, design, settings, sizes, classes, tech_vias):
        self.design = design
        self.tech_vias = tech_vias
        self.settings = settings
        self.sizes = sizes
        self.classes = classes
        self.dbu = design["dbu"]
        self.failures = 0
        self.passes = 0
        missing = sorted({entry["master"] for entry in design["components"].values()} - set(sizes))
        if missing:
            raise CheckError(f"no LEF size for {', '.join(missing[:5])}")
        self.macros = {name: entry for name, entry in design["components"].items()
                       if classes.get(entry["master"], "").startswith("BLOCK")}

    def need(self, *sections):
        for section in sections:
            if not self.design[section]:
                raise CheckError(f"DEF has no {section.upper()}")

    def number(self, name):
        if name not in self.settings:
            raise CheckError(f"settings have no {name}")
        return float(self.settings[name])

    def report(self, check, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {check}: {text}")
        if ok:
            self.passes += 1
        else:
            self.failures += 1

    def outline(self):
        x0, y0, x1, y1 = self.design["die"]
        width, height = (x1 - x0) / self.dbu, (y1 - y0) / self.dbu
        ratio = width / height
        expected = (self.number("die_width"), self.number("die_height"))
        self.report("outline", abs(width - expected[0]) < 0.01 and abs(height - expected[1]) < 0.01,
                    f"die {width:.2f} x {height:.2f} um, settings {expected[0]:.2f} x {expected[1]:.2f} um")
        self.report("outline", abs(ratio - 1.4) <= 0.01, f"aspect ratio {ratio:.3f}, target 1.4")

    def utilization(self):
        self.need("components")
        margin = self.number("core_margin")
        x0, y0, x1, y1 = self.design["die"]
        core = ((x1 - x0) / self.dbu - 2 * margin) * ((y1 - y0) / self.dbu - 2 * margin)
        area = sum(self.sizes[entry["master"]][0] * self.sizes[entry["master"]][1]
                   for entry in self.design["components"].values() if not FILL.match(entry["master"]))
        share = 100.0 * area / core
        floor = self.number("utilization_target") - 1
        ceiling = self.number("utilization_ceiling")
        self.report("utilization", floor <= share <= ceiling,
                    f"{share:.1f}% of the core ({area:.0f} of {core:.0f} um2), allowed {floor:.0f}% to {ceiling:.0f}%")

    def halos(self):
        self.need("components")
        halo = round(self.number("macro_halo") * self.dbu)
        zones = []
        for name, entry in self.macros.items():
            box = component_box(entry, self.sizes, self.dbu)
            zones.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
        intruders = []
        for name, entry in self.design["components"].items():
            if name in self.macros or entry["status"] in (None, "UNPLACED"):
                continue
            box = component_box(entry, self.sizes, self.dbu)
            for macro, zone in zones:
                if overlaps(box, zone):
                    intruders.append(f"{name} in the halo of {macro}")
        self.report("halos", not intruders and bool(zones),
                    f"{len(intruders)} cells inside the {halo / self.dbu:.1f} um halos of {len(zones)} macros"
                    + (f", such as {intruders[0]}" if intruders else ""))

    def pins(self):
        self.need("pins")
        sides = tcl_list(self.settings.get("pin_sides", ""))
        if len(sides) % 2 or not sides:
            raise CheckError("pin_sides is not a list of sides and patterns")
        patterns = [(side, pattern) for side, group in zip(sides[::2], sides[1::2]) for pattern in tcl_list(group)]
        layers = {"west": self.settings.get("pin_layer_horizontal"), "south": self.settings.get("pin_layer_vertical")}
        if not all(layers.values()):
            raise CheckError("settings name no pin layers")
        x0, y0, x1, y1 = self.design["die"]
        wrong = []
        checked = 0
        for name, entry in sorted(self.design["pins"].items()):
            if entry["use"] in ("POWER", "GROUND"):
                continue
            expected = [side for side, pattern in patterns if fnmatch.fnmatchcase(name, pattern)]
            if not expected:
                wrong.append(f"{name} has no side in pin_sides")
                continue
            if "x" not in entry:
                wrong.append(f"{name} is not placed")
                continue
            distances = {"west": entry["x"] - x0, "east": x1 - entry["x"], "south": entry["y"] - y0, "north": y1 - entry["y"]}
            side = min(distances, key=distances.get)
            checked += 1
            if side != expected[-1]:
                wrong.append(f"{name} is on the {side} edge, expected {expected[-1]}")
            layer = layers["west" if side in ("west", "east") else "south"]
            if entry["layers"] != [layer]:
                wrong.append(f"{name} is on {' '.join(entry['layers']) or 'no layer'}, expected {layer} on the {side} edge")
        for text in wrong[:10]:
            print(f"  {text}")
        self.report("pins", not wrong and checked > 0,
                    f"{checked} signal pins, {len(wrong)} on the wrong side or layer, or unplaced")

    def macros_check(self):
        self.need("components")
        bad = []
        for name, entry in sorted(self.macros.items()):
            orient = DEF_ORIENT.get(entry.get("orient"), entry.get("orient"))
            if orient not in ("R0", "MY"):
                bad.append(f"{name} is {orient}")
            if entry["status"] not in ("FIXED", "COVER"):
                bad.append(f"{name} is {entry['status']}")
        boxes = [(name, component_box(entry, self.sizes, self.dbu)) for name, entry in self.macros.items()]
        for index, (name, box) in enumerate(boxes):
            for other, other_box in boxes[index + 1:]:
                if overlaps(box, other_box):
                    bad.append(f"{name} overlaps {other}")
        for text in bad[:10]:
            print(f"  {text}")
        self.report("macros", not bad and len(self.macros) > 0,
                    f"{len(self.macros)} macros, upright or mirrored and fixed: {len(bad)} faults")

    def chains(self):
        self.need("components", "nets", "pins")
        count = int(self.number("scan_chains"))
        balance = self.number("scan_balance_pct")
        lockup = re.sub(r"x\d.*", "", self.settings.get("lockup_master", ""))
        components = self.design["components"]
        net_of = {}
        loads = collections.defaultdict(list)
        for net, connections in self.design["nets"].items():
            for instance, pin in connections:
                net_of[(instance, pin)] = net
                loads[net].append((instance, pin))

        def next_stage(net):
            # Follow buffers, inverters and lockup latches to the next scan input or scan output.
            seen = set()
            queue = [net]
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in loads[current]:
                    if instance == "PIN":
                        if pin.startswith("scan_out"):
                            return ("port", pin)
                        continue
                    master = components[instance]["master"]
                    if pin == "SI" and master.startswith("SDF"):
                        return ("flop", instance)
                    if pin == "D" and lockup and master.startswith(lockup) and (instance, "Q") in net_of:
                        queue.append(net_of[(instance, "Q")])
                    elif pin == "A" and re.match(r"(BUF|INV|HB\d|CKINV|CKBUF)", master) and (instance, "Y") in net_of:
                        queue.append(net_of[(instance, "Y")])
            return None

        scan_flops = {name for name, entry in components.items() if entry["master"].startswith("SDF")}
        lengths = []
        visited = set()
        problems = []
        for chain in range(count):
            port = f"scan_in[{chain}]"
            if ("PIN", port) not in net_of:
                problems.append(f"{port} drives nothing")
                continue
            stage = next_stage(net_of[("PIN", port)])
            length = 0
            last = None
            while stage and stage[0] == "flop":
                flop = stage[1]
                if flop in visited:
                    problems.append(f"chain {chain} meets {flop} twice")
                    stage = None
                    break
                visited.add(flop)
                length += 1
                last = flop
                stage = next_stage(net_of.get((flop, "QN"), ""))
            if not stage or stage != ("port", f"scan_out[{chain}]"):
                problems.append(f"chain {chain} from {port} does not end at scan_out[{chain}]")
            if last and re.search(r"\.stage1(\$|$)", last):
                problems.append(f"chain {chain} ends on the synchronizer stage {last}")
            lengths.append(length)
        missed = len(scan_flops - visited)
        if missed:
            problems.append(f"{missed} scan flops are on no chain")
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 100.0
        if spread > balance:
            problems.append(f"lengths differ by {spread:.2f}%, limit {balance:.0f}%")
        for text in problems[:10]:
            print(f"  {text}")
        self.report("chains", not problems and len(lengths) == count,
                    f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                    f"{len(visited)} of {len(scan_flops)} scan flops")

    def layers(self):
        self.need("pins")
        top_signal = self.settings.get("top_signal_layer", "")
        top_supply = self.settings.get("top_supply_layer", "")
        if top_signal not in LAYER_ORDER or top_supply not in LAYER_ORDER:
            raise CheckError("settings name no top signal or supply layer")
        limit = LAYER_ORDER.index(top_signal)
        problems = []
        for setting in ("signal_layers", "clock_layers"):
            highest = self.settings.get(setting, "").split("-")[-1]
            if highest not in LAYER_ORDER or LAYER_ORDER.index(highest) > limit:
                problems.append(f"{setting} reaches {highest}")
        for name, entry in self.design["pins"].items():
            if entry["use"] in ("POWER", "GROUND"):
                continue
            for layer in entry["layers"]:
                if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > limit:
                    problems.append(f"pin {name} on {layer}")
        for layer, segments in self.design["routes"].items():
            if LAYER_ORDER.index(layer) > limit:
                problems.append(f"{segments} signal wires on {layer}")
        vias = dict(self.tech_vias, **self.design["vias"])
        for via, uses in sorted(self.design["via_uses"].items()):
            if via not in vias:
                problems.append(f"signal via {via} has no definition")
            elif any(LAYER_ORDER.index(layer) > limit for layer in vias[via]):
                problems.append(f"{uses} signal vias {via} reach {vias[via][-1]}")
        for layer, segments in self.design["special_signal_layers"].items():
            if LAYER_ORDER.index(layer) > limit:
                problems.append(f"{segments} wires of special nets that are not supplies on {layer}")
        for layer in self.design["special_layers"]:
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_supply):
                problems.append(f"supply wires on {layer}")
        for text in problems[:10]:
            print(f"  {text}")
        routed = sum(self.design["routes"].values())
        highest = max(self.design["routes"], key=LAYER_ORDER.index, default="none")
        supplies = " ".join(sorted(self.design["special_layers"], key=LAYER_ORDER.index)) or "none"
        self.report("layers", not problems,
                    f"signals up to {top_signal}, supplies up to {top_supply}: {routed} routed signal segments "
                    f"up to {highest}, {sum(self.design['via_uses'].values())} signal vias, supplies on {supplies}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--only", nargs="+", choices=CHECKS, help="run only these checks")
    args = parser.parse_args()

    try:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        tech_vias = read_tech_vias(os.path.join(platform, "asap7_tech_1x_201209.lef"))
        lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        lefs += [os.path.join(platform, f"{macro}.lef") for macro in
                 ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")]
        print(f"check: reading {args.def_file}")
        settings = read_settings(args.settings)
        sizes, classes = read_lef_sizes(lefs)
        design = read_def(args.def_file)
        checker = Checker(design, settings, sizes, classes, tech_vias)
        methods = {"outline": checker.outline, "utilization": checker.utilization, "halos": checker.halos,
                   "pins": checker.pins, "macros": checker.macros_check, "chains": checker.chains,
                   "layers": checker.layers}
        for name in args.only or CHECKS:
            try:
                methods[name]()
            except (CheckError, KeyError, ValueError) as error:
                checker.report(name, False, f"could not run: {error}")
    except (CheckError, OSError, KeyError, subprocess.SubprocessError) as error:
        print(f"FAIL check: could not run: {error}")
        return 1
    print(f"{checker.passes} passed, {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
