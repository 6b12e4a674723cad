#!/usr/bin/env python3
"""Hold a placed or routed block and its flow settings to the floorplan and scan targets.

Exit 0 only when every check passes. A missing file, a line that is not
understood or a check that cannot be made is a failure.
"""
import argparse
import fnmatch
import os
import re
import sys

TARGET_UTILISATION = 52.0
UTILISATION_TOLERANCE = 3.0
TARGET_ASPECT = 1.4
ASPECT_TOLERANCE = 0.05
CLOCK_OFFSET_UM = 1.0
FILL = re.compile(r"^(FILLER|DECAP)")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# bank macro, orientation in DEF terms (MY is FN); every macro's pins face the middle
BANKS = [
    ("BANK_BITMAP_EVEN", "FN"),
    ("BANK_STAMP_EVEN", "FN"),
    ("BANK_STAMP_ODD", "N"),
    ("BANK_BITMAP_ODD", "N"),
]


class InputError(Exception):
    pass


def read_config(path):
    if not os.path.isfile(path):
        raise InputError(f"missing flow settings {path}")
    values = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("#") or text.startswith("include "):
                continue
            match = re.match(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(:=|\?=|\+=|=)\s*(.*)$", text)
            if match:
                name, operator, value = match.groups()
                values[name] = (values.get(name, "") + " " + value).strip() if operator == "+=" else value
                continue
            match = re.match(r"^export(\s+[A-Za-z_][A-Za-z0-9_]*)+$", text)
            if match:
                continue
            raise InputError(f"{path}:{number}: line not understood: {text}")
    return values


def setting(config, name):
    if name not in config or not config[name]:
        raise InputError(f"flow setting {name} is missing")
    return config[name]


def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing LEF {path}")
        with open(path) as source:
            tokens = source.read().split()
        index = 0
        while index < len(tokens):
            if tokens[index] == "PROPERTYDEFINITIONS":
                while not (tokens[index] == "END" and tokens[index + 1] == "PROPERTYDEFINITIONS"):
                    index += 1
                index += 1
            elif tokens[index] == "MACRO":
                name = tokens[index + 1]
                master = {"class": None, "size": None, "pins": {}}
                index += 2
                pin = None
                while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
                    word = tokens[index]
                    if word == "CLASS" and master["class"] is None:
                        master["class"] = tokens[index + 1]
                    elif word == "SIZE":
                        master["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                    elif word == "PIN":
                        pin = tokens[index + 1]
                        master["pins"][pin] = None
                    elif word == "DIRECTION" and pin is not None:
                        master["pins"][pin] = tokens[index + 1]
                    elif word == "END" and tokens[index + 1] == pin:
                        pin = None
                    index += 1
                if master["size"] is None:
                    raise InputError(f"{path}: macro {name} has no SIZE")
                masters[name] = master
            index += 1
    return masters


def statements(tokens):
    """Split DEF tokens into statements at each ';'."""
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def points(words):
    found = []
    for index, word in enumerate(words):
        if word == "(":
            found.append((words[index + 1], words[index + 2]))
    return found


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    with open(path) as source:
        text = source.read()
    text = re.sub(r"#.*", "", text)
    tokens = text.replace(";", " ; ").split()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "units": None, "die": None}
    section = None
    ended = False
    sections = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "PROPERTYDEFINITIONS",
                "NONDEFAULTRULES", "REGIONS", "GROUPS", "SCANCHAINS", "FILLS"}
    plain = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID", "TECHNOLOGY"}
    for words in statements(tokens):
        # END of a section or of the design carries no ';' of its own
        while len(words) >= 2 and words[0] == "END":
            if words[1] == "DESIGN" and section is None:
                ended = True
            elif words[1] == section:
                section = None
            else:
                raise InputError(f"DEF END {words[1]} out of place")
            words = words[2:]
        if not words:
            continue
        if ended:
            raise InputError("DEF text after END DESIGN")
        head = words[0]
        if section is None:
            if head in sections:
                section = head
            elif head in plain:
                pass
            elif head == "UNITS":
                design["units"] = int(words[3])
            elif head == "DIEAREA":
                corners = points(words)
                if len(corners) != 2:
                    raise InputError("DIEAREA is not a rectangle")
                design["die"] = [int(value) for corner in corners for value in corner]
            elif head == "ROW":
                design["rows"].append({"x": int(words[3]), "y": int(words[4]), "count": int(words[7]),
                                       "step": int(words[11]), "site": words[2]})
            else:
                raise InputError(f"DEF statement not understood: {' '.join(words[:6])}")
            continue
        if section not in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            continue
        if words[0] != "-":
            raise InputError(f"DEF {section} item not understood: {' '.join(words[:6])}")
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            item = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    item["status"] = word
                    item["x"], item["y"] = int(words[index + 2]), int(words[index + 3])
                    item["orient"] = words[index + 5]
            design["components"][name] = item
        elif section == "PINS":
            item = {"net": None, "layer": None, "shape": None, "at": None, "use": "SIGNAL"}
            for index, word in enumerate(words):
                if word == "NET":
                    item["net"] = words[index + 1]
                elif word == "USE":
                    item["use"] = words[index + 1]
                elif word == "LAYER":
                    item["layer"] = words[index + 1]
                    corners = points(words[index:index + 12])
                    item["shape"] = [int(value) for corner in corners[:2] for value in corner]
                elif word in ("PLACED", "FIXED"):
                    item["at"] = (int(words[index + 2]), int(words[index + 3]))
            design["pins"][name] = item
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            design["nets"][name] = connections
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])
    if design["die"] is None or design["units"] is None:
        raise InputError("DEF has no DIEAREA or UNITS")
    if section is not None or not ended:
        raise InputError(f"DEF ends inside {section or 'the design'}")
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / units
    y = component["y"] / units
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def trace_chains(design, masters, chains, report):
    pins_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pins_of[(owner, pin)] = net
    nets = design["nets"]
    components = design["components"]

    def follow(net, seen):
        """Scan inputs and scan outputs reached from a net, through buffers and inverters."""
        found = []
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = components[owner]["master"]
            if pin == "SI" and master.startswith("SDF"):
                found.append((owner, pin))
            elif re.match(r"^(BUF|INV|HB)", master) and masters[master]["pins"].get(pin) == "INPUT":
                if owner in seen:
                    continue
                seen.add(owner)
                outputs = [name for name, direction in masters[master]["pins"].items() if direction == "OUTPUT"]
                for output in outputs:
                    if (owner, output) in pins_of:
                        found.extend(follow(pins_of[(owner, output)], seen))
        return found

    scan_flops = {name for name, item in components.items() if item["master"].startswith("SDF")}
    plain = sorted(name for name, item in components.items() if re.match(r"^DFF", item["master"]))
    report.check("scan cells", not plain and scan_flops,
                 f"{len(scan_flops)} scan flip-flops, {len(plain)} plain" + (f" (first {plain[0]})" if plain else ""))
    visited = set()
    lengths = []
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        net = design["pins"].get(port, {}).get("net")
        length = 0
        fault = None
        while fault is None:
            if net is None:
                fault = "chain breaks"
                break
            reached = follow(net, set())
            if len(reached) != 1:
                fault = f"net {net} reaches {len(reached)} scan inputs"
                break
            owner, pin = reached[0]
            if owner == "PIN":
                if pin != f"scan_out[{chain}]":
                    fault = f"ends at {pin}"
                break
            if owner in visited:
                fault = f"{owner} is in two chains"
                break
            visited.add(owner)
            length += 1
            net = pins_of.get((owner, "QN"))
        lengths.append(length)
        report.check(f"chain {chain}", fault is None and length > 0, fault or f"{length} flip-flops")
    missing = len(scan_flops - visited)
    report.check("chains cover every scan flip-flop", missing == 0, f"{missing} left out, lengths {lengths}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro-master", required=True)
    args = parser.parse_args()

    try:
        config = read_config(args.config)
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        report = Report()
        units = design["units"]
        die = [value / units for value in design["die"]]
        core = [float(value) for value in setting(config, "CORE_AREA").split()]
        set_die = [float(value) for value in setting(config, "DIE_AREA").split()]
        halo = float(setting(config, "BANK_HALO"))
        channel = float(setting(config, "BANK_CHANNEL"))
        row_min = float(setting(config, "TAP_ROW_MIN_WIDTH"))
        chains = int(setting(config, "SCAN_CHAINS"))
        bank_master = args.macro_master

        for name, component in design["components"].items():
            if component["master"] not in masters:
                raise InputError(f"no LEF for {component['master']} of {name}")
            if component["status"] is None:
                raise InputError(f"{name} is not placed")

        # outline
        width, height = die[2] - die[0], die[3] - die[1]
        report.check("die as set", all(abs(a - b) < 0.001 for a, b in zip(die, set_die)),
                     f"{width:.2f} x {height:.2f} um")
        aspect = width / height
        report.check("aspect", abs(aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE,
                     f"{aspect:.3f}, target {TARGET_ASPECT} +- {ASPECT_TOLERANCE}")

        # utilisation: cells, taps and macros over the core
        # filler and decap cells of a routed layout fill every free site, so they are left out
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        area = sum(masters[item["master"]]["size"][0] * masters[item["master"]]["size"][1]
                   for item in design["components"].values() if not FILL.match(item["master"]))
        utilisation = 100.0 * area / core_area
        report.check("utilisation", abs(utilisation - TARGET_UTILISATION) <= UTILISATION_TOLERANCE,
                     f"{utilisation:.1f}%, target {TARGET_UTILISATION}% +- {UTILISATION_TOLERANCE}")

        # bank macros
        banks = {}
        for key, orient in BANKS:
            pattern = setting(config, key)
            found = [name for name, item in design["components"].items()
                     if item["master"] == bank_master and fnmatch.fnmatchcase(name, pattern)]
            if len(found) != 1:
                report.check(f"macro {key}", False, f"{pattern} matches {len(found)} instances")
                continue
            item = design["components"][found[0]]
            banks[key] = box(item, masters, units)
            top = banks[key][3]
            report.check(f"macro {key}", item["orient"] == orient and item["status"] == "FIXED"
                         and abs(top - core[3]) < 0.05,
                         f"{found[0]} {item['status']} {item['orient']} (want {orient}), top {top:.3f} "
                         f"against core top {core[3]:.3f}")
        all_banks = [name for name, item in design["components"].items() if item["master"] == bank_master]
        report.check("macro count", len(all_banks) == 4, f"{len(all_banks)} instances of {bank_master}")
        if len(banks) == 4:
            even = banks["BANK_STAMP_EVEN"][0] - banks["BANK_BITMAP_EVEN"][2]
            odd = banks["BANK_BITMAP_ODD"][0] - banks["BANK_STAMP_ODD"][2]
            report.check("channels", abs(even - channel) < 0.1 and abs(odd - channel) < 0.1,
                         f"even {even:.2f} um, odd {odd:.2f} um, target {channel}")
            centre = (die[0] + die[2]) / 2
            report.check("even pair west, odd pair east",
                         banks["BANK_STAMP_EVEN"][2] <= centre <= banks["BANK_STAMP_ODD"][0], f"centre {centre:.2f}")

        # keep-outs and rows
        keepouts = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo)
                    for x0, y0, x1, y1 in (box(design["components"][name], masters, units) for name in all_banks)]
        intruders = [name for name, item in design["components"].items()
                     if masters[item["master"]]["class"] == "CORE"
                     and any(overlaps(box(item, masters, units), keepout) for keepout in keepouts)]
        report.check("keep-outs", not intruders,
                     f"{len(intruders)} cells within {halo} um of a macro" + (f" ({intruders[0]})" if intruders else ""))
        short = []
        for row in design["rows"]:
            length = row["count"] * row["step"] / units
            row_box = (row["x"] / units, row["y"] / units, row["x"] / units + length, row["y"] / units + 0.27)
            if length < row_min:
                short.append(f"{length:.2f} um at ({row_box[0]:.2f}, {row_box[1]:.2f})")
            if any(overlaps(row_box, keepout) for keepout in keepouts):
                short.append(f"row at ({row_box[0]:.2f}, {row_box[1]:.2f}) enters a keep-out")
        report.check("rows", design["rows"] and not short,
                     f"{len(design['rows'])} rows" + (f", {len(short)} faults ({short[0]})" if short else ""))

        # pins
        signal_pins = {name: item for name, item in design["pins"].items() if item["use"] not in ("POWER", "GROUND")}
        misplaced = []
        for name, item in signal_pins.items():
            if item["at"] is None or item["shape"] is None:
                misplaced.append(f"{name} unplaced")
                continue
            bottom = (item["at"][1] + min(item["shape"][1], item["shape"][3])) / units
            if item["layer"] != "M5" or abs(bottom - die[1]) > 0.001:
                misplaced.append(f"{name} on {item['layer']} at y {bottom:.3f}")
        report.check("pins on the south edge on M5", signal_pins and not misplaced,
                     f"{len(signal_pins)} pins" + (f", {len(misplaced)} elsewhere ({misplaced[0]})" if misplaced else ""))
        clock = signal_pins.get("clk")
        if clock is None or clock["at"] is None:
            report.check("clock pin", False, "clk not found")
        else:
            offset = clock["at"][0] / units - (die[0] + die[2]) / 2
            report.check("clock pin", abs(offset) <= CLOCK_OFFSET_UM, f"{offset:+.3f} um from the middle")

        # routing layers
        top_layer = setting(config, "MAX_ROUTING_LAYER")
        bottom_layer = setting(config, "MIN_ROUTING_LAYER")
        report.check("signal layers", bottom_layer in ("M1", "M2") and top_layer == "M5", f"{bottom_layer} to {top_layer}")
        supply = sorted(design["special_layers"])
        unknown = [layer for layer in supply if layer not in LAYER_ORDER]
        if unknown:
            raise InputError(f"supply wiring on unknown layers {unknown}")
        report.check("supply layers", supply and all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index("M5")
                                                      for layer in supply), " ".join(supply) or "no supply wiring")

        trace_chains(design, masters, chains, report)
    except (InputError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL input: {type(error).__name__}: {error}")
        return 1

    print(f"{'FAIL' if report.failed else 'PASS'} check_floorplan: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
