#!/usr/bin/env python3
# Cell growth by stage and cause

import argparse
import collections
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Break the growth from the synthesized netlist to the routed "
                                             "block down by stage and cause, from the stage DEFs.")
parser.add_argument("--pnr-dir", default=os.environ.get("PNR_DIR", "build/pnr"))
parser.add_argument("--netlist", default=os.environ.get("NETLIST", "build/synth/sac.v"))
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--out", default="build/reports/cell_growth.txt")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"cell growth: {message}")


# Take the platform's LEF files and the scan ports from the layout settings
def settings(names):
    script = f"source {arguments.settings}\n" + "".join(f"puts [join ${name} \\t]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {arguments.settings}: {result.stderr.strip()}")
    return [line.split("\t") for line in result.stdout.splitlines()]


cell_lefs, (sram_lef,), (scan_enable,), (scan_in,), (scan_out,) = settings(
    ["cell_lefs", "sram_lef", "scan_enable_port", "scan_in_port", "scan_out_port"])
scan_ports = (scan_enable, scan_in, scan_out)

# Read each master's LEF class
classes = {}
for lef in [*cell_lefs, sram_lef]:
    with open(lef) as source:
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", source.read(),
                                     re.MULTILINE | re.DOTALL):
            found = re.search(r"^\s*CLASS\s+([^;]+);", body, re.MULTILINE)
            classes[name] = found.group(1).split() if found else ["CORE"]
print(f"cell growth: {len(classes)} masters from {len(cell_lefs) + 1} LEF files")


def kind(master):
    if master not in classes:
        fail(f"no LEF class for {master}")
    words = classes[master]
    if words[0] == "BLOCK":
        return "macro"
    if words[-1] == "WELLTAP":
        return "tap"
    if words[-1] == "SPACER" or master.startswith(("FILLER", "DECAP")):
        return "fill"
    if words[-1] in ("TIEHIGH", "TIELOW"):
        return "tie"
    return "cell"


# Read the instances, and the pins on each net, of one stage
def read_def(path):
    print(f"cell growth: reading {path}")
    instances = {}
    nets = {}
    declared = {}
    section = None
    net = None
    head = ""
    with open(path) as source:
        for line in source:
            text = line.strip()
            match = re.match(r"^(COMPONENTS|NETS)\s+(\d+)\s*;", text)
            if match:
                section = match.group(1)
                declared[section] = int(match.group(2))
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                fields = text.split()
                instances[fields[1].replace("\\", "")] = fields[2]
            elif section == "NETS":
                if text.startswith("- "):
                    net = text.split()[1]
                    head = text[2 + len(net):]
                elif net is not None:
                    head += " " + text
                if net is not None and ("+" in head or ";" in head):
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"[+;]", head)[0])
                    nets[net] = [(instance.replace("\\", ""), pin) for instance, pin in pins]
                    net = None
    for section, items in (("COMPONENTS", instances), ("NETS", nets)):
        if declared.get(section) != len(items):
            fail(f"{path}: {len(items)} {section.lower()} read, {declared.get(section)} declared")
    unknown = {instance for pins in nets.values() for instance, _ in pins} - set(instances) - {"PIN"}
    if unknown:
        fail(f"{path}: nets connect {len(unknown)} instances that are not placed, such as {min(unknown)}")
    return instances, nets


# Read the instances of the synthesized netlist
def read_netlist(path):
    print(f"cell growth: reading {path}")
    instances = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) != "module":
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not instances:
        fail(f"no instance in {path}")
    return instances


# Name families of the cells that layout adds
families = [
    (r"hold\d+", "hold buffers"),
    (r"clkbuf_\S+|clkload\d+", "clock tree buffers"),
    (r"(input|output)\d+", "port buffers"),
    (r"(rebuffer|split|wire|max_length|max_cap|fanout)\d+", "repair buffers and inverters"),
    (r"load_slew\d+", "slew repair buffers"),
    (r"remap\d+", "rebuilt logic cones"),
]


def cause(name, master, synthesized):
    if name.startswith("spare_"):
        return "spare cells"
    if kind(master) != "cell":
        return {"tie": "tie cells", "tap": "tap cells", "macro": "macros", "fill": "fill"}[kind(master)]
    for pattern, label in families:
        if re.fullmatch(pattern, name):
            return label
    if name in synthesized:
        return "synthesized cells"
    return f"other ({re.sub(r'[0-9]+', 'N', name)})"


# Follow buffers and inverters from a net to the pins that end the chain
def sinks(net, instances, nets, pins_of):
    ends = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in nets.get(current, []):
            if instance == "PIN":
                ends.append(("PIN", pin))
                continue
            buffer = re.match(r"(BUF|INV|HB)", instances[instance])
            if buffer and pin == "A":
                stack.append(pins_of[instance].get("Y"))
            elif not (buffer and pin == "Y"):
                ends.append((instance, pin))
    return ends


def pin_map(nets):
    pins_of = collections.defaultdict(dict)
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of[instance][pin] = net
    return pins_of


def scan_enable_tree(instances, nets, pins_of):
    tree = set()
    stack = [net for net, pins in nets.items() if ("PIN", scan_enable) in pins]
    while stack:
        for instance, pin in nets.get(stack.pop(), []):
            if instance != "PIN" and pin == "A" and re.match(r"(BUF|INV)", instances[instance]) \
                    and instance not in tree:
                tree.add(instance)
                stack.append(pins_of[instance].get("Y"))
    return tree


def port_of(name, pins_of, nets):
    for net in pins_of[name].values():
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                return re.sub(r"\[\d+\]$", "", pin)
    return None


# Split a cause by what the cell serves: the scan enable tree, scan ports, or shift paths
def detail(name, label, instances, nets, pins_of, tree):
    if label == "hold buffers":
        ends = sinks(pins_of[name].get("Y"), instances, nets, pins_of)
        shift = [end for end in ends if end[1] == "SI" or (end[0] == "PIN" and end[1].startswith(scan_out))]
        if ends and len(shift) == len(ends):
            return "hold buffers, shift paths (scan flop SI or scan_out)"
        if shift:
            return "hold buffers, shift and functional paths"
        return "hold buffers, functional paths"
    if label == "port buffers":
        port = port_of(name, pins_of, nets)
        return "port buffers, scan ports" if port in scan_ports else "port buffers, functional ports"
    if name in tree:
        return f"{label}, {scan_enable} tree"
    return label


def stage_key(path):
    name = os.path.basename(path)[:-4]
    number = re.match(r"(\d+)_", name)
    return (int(number.group(1)) if number else 99, name)


stage_files = sorted((os.path.join(arguments.pnr_dir, name) for name in os.listdir(arguments.pnr_dir)
                      if re.fullmatch(r"(\d+_\w+|final)\.def", name)), key=stage_key)
if not stage_files:
    fail(f"no stage DEF in {arguments.pnr_dir}")

# Count the synthesized netlist as the first stage
netlist = read_netlist(arguments.netlist)
synthesized = set(netlist)
counts = collections.Counter(kind(master) for master in netlist.values())
stages = [("synthesis", netlist, {}, counts)]
lines = []
growth = []
resizes = []
previous = netlist
previous_detail = {}
for path in stage_files:
    instances, nets = read_def(path)
    stage = os.path.basename(path)[:-4]
    pins_of = pin_map(nets)
    tree = scan_enable_tree(instances, nets, pins_of)
    counts = collections.Counter(kind(master) for master in instances.values())
    added = collections.Counter()
    removed = collections.Counter()
    details = {}
    for name, master in instances.items():
        if kind(master) == "fill":
            continue
        label = cause(name, master, synthesized)
        details[name] = detail(name, label, instances, nets, pins_of, tree)
        if name not in previous:
            added[details[name]] += 1
    for name, master in previous.items():
        if name not in instances and kind(master) != "fill":
            removed[previous_detail.get(name, cause(name, master, synthesized))] += 1
    swapped = collections.Counter()
    for name, master in instances.items():
        if name in previous and previous[name] != master:
            old = previous[name]
            if master.startswith("SDF") and not old.startswith("SDF"):
                swapped["swapped to scan flops"] += 1
            elif re.sub(r"_[A-Z]+$", "", old) == re.sub(r"_[A-Z]+$", "", master):
                swapped["threshold voltage only"] += 1
            else:
                swapped["size or function"] += 1
    growth.append((stage, added, removed))
    resizes.append((stage, swapped))
    stages.append((stage, instances, details, counts))
    previous = instances
    previous_detail = details

# Write the tables
output = []
output.append("Cells are every instance except macros, tap, fill and decap cells, as the stage lines count them.")
output.append("")
output.append(f"{'stage':<32} {'cells':>7} {'change':>7} {'taps':>6} {'fill':>7} {'macros':>6}")
first = None
for stage, instances, _, counts in stages:
    cells = counts["cell"] + counts["tie"]
    change = "" if first is None else f"{cells - first:+d}"
    output.append(f"{stage:<32} {cells:>7} {change:>7} {counts['tap']:>6} {counts['fill']:>7} {counts['macro']:>6}")
    first = cells
output.append("")
output.append(f"{'stage':<16} {'cause':<56} {'added':>6} {'removed':>7} {'net':>7}")
total = stages[0][3]["cell"] + stages[0][3]["tie"]
for stage, added, removed in growth:
    for label in sorted(set(added) | set(removed)):
        if label in ("tap cells", "macros"):
            continue
        net = added[label] - removed[label]
        output.append(f"{stage:<16} {label:<56} {added[label]:>6} {removed[label]:>7} {net:>+7d}")
        total += net
output.append(f"{'':<16} {'synthesized cells plus every net change':<56} {'':>6} {'':>7} {total:>7}")
output.append("")
output.append(f"{'stage':<16} {'master changed, same name':<56} {'cells':>6}")
for stage, swapped in resizes:
    for label, count in sorted(swapped.items()):
        output.append(f"{stage:<16} {label:<56} {count:>6}")
output.append("")
last_stage, last_instances, last_details, last_counts = stages[-1]
composition = collections.Counter(label for name, label in last_details.items()
                                  if kind(last_instances[name]) in ("cell", "tie"))
output.append(f"{last_stage} cells by cause")
for label, count in sorted(composition.items(), key=lambda item: -item[1]):
    output.append(f"  {label:<70} {count:>6}")
output.append(f"  {'total':<70} {sum(composition.values()):>6}")

# Hold the totals to the last stage's own count, and to the flow's stage lines where they exist
last_cells = last_counts["cell"] + last_counts["tie"]
if total != last_cells or sum(composition.values()) != last_cells:
    fail(f"totals do not reconcile: {total} by changes, {sum(composition.values())} by cause, {last_cells} counted")
reported = {}
stage_lines = os.path.join(arguments.pnr_dir, "reports", "stages.txt")
if os.path.exists(stage_lines):
    with open(stage_lines) as source:
        for line in source:
            match = re.match(r"^\S+ (\S+): .*\bcells (\d+)(?: and (\d+) spare)?\b", line)
            if match:
                reported[match.group(1)] = int(match.group(2)) + int(match.group(3) or 0)
checked = []
for stage, _, _, counts in stages:
    if stage in reported:
        if reported[stage] != counts["cell"] + counts["tie"]:
            fail(f"{stage}: {counts['cell'] + counts['tie']} cells counted, the stage line reports {reported[stage]}")
        checked.append(stage)
output.append("")
output.append(f"Stage lines that agree with the count: {' '.join(checked) if checked else 'none found'}")

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as report:
    report.write("\n".join(output) + "\n")
print("\n".join(output))
print(f"cell growth: wrote {arguments.out}")
