#!/usr/bin/env python3
# python3 scripts/top_cell_census.py [--inputs] [PATHS_TSV], from the project's root
# TOP_BUILD and TOP_SIGNOFF name the top's build and sign-off folders. PATHS_TSV is
# the table that scripts/pipe_hold_paths.tcl writes. --inputs only checks the layouts.

import collections
import os
import re
import sys

BUILD = os.environ.get("TOP_BUILD", "build/machias")
SIGNOFF = os.environ.get("TOP_SIGNOFF", "build/signoff/machias")
STAGES = ["2_1_floorplan", "2_3_scan", "3_1_global", "3_2_stitch", "3_3_placed",
          "4_1_cts", "5_1_grt", "5_2_route", "5_3_eco", "6_final"]
POWER = f"{SIGNOFF}/power/instances.tsv"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
ENGINE_LEF = f"{BUILD}/views/lookup_engine.lef"
SYNTHESIS = f"{BUILD}/synth/machias.v"
FINAL = f"{BUILD}/6_final.def"

KINDS = ["hold buffers", "setup repair", "slew and load repair", "port buffers", "clock tree",
         "scan", "tie cells"]
GROUPS = ["pipe keys and tags", "pipe valid, ready and results", "spine", "command port", "ring",
          "consume arbiter", "clock trees", "scan", "other"]


def clean(name):
    return name.replace("\\", "")


def read_lef(path, masters):
    master = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"area": 0.0, "pins": {}}
            elif master and words[0] == "SIZE":
                masters[master]["area"] = float(words[1]) * float(words[3])
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                masters[master]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None


def read_components(path):
    cells = {}
    with open(path) as def_file:
        inside = False
        for line in def_file:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if words and words[0] == "-":
                cells[clean(words[1])] = words[2]
        else:
            raise SystemExit(f"census: {path} ends before its components do")
    return cells


def read_connections(path):
    """Nets of a DEF as lists of (instance, pin), with 'PIN' as the instance of a port."""
    nets = {}
    directions = {}
    with open(path) as def_file:
        section = None
        text = ""
        for line in def_file:
            if section is None:
                if line.startswith("PINS"):
                    section = "pins"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET \S+ \+ DIRECTION (\w+)", line)
                if match:
                    directions[clean(match.group(1))] = match.group(2)
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                text = stripped
            elif text:
                text += " " + stripped
            if text and ("+" in stripped or stripped.endswith(";")):
                head = text.split(" + ")[0].rstrip(" ;")
                name = clean(head.split()[1])
                nets[name] = [(clean(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                text = ""
    return nets, directions


def read_netlist_cells(path):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"^  ([A-Za-z_0-9]+) (\\?\S+) +\($", line)
            if match and match.group(1) != "lookup_engine":
                cells[clean(match.group(2))] = match.group(1)
    return cells


def own(cells):
    return {name: master for name, master in cells.items()
            if master != "lookup_engine" and not master.startswith(("FILLER", "DECAP", "TAPCELL"))}


def is_buffer(master):
    return master.startswith(("BUF", "INV", "HB", "CKINV"))


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


# layouts and netlists
# A stage written after the one that follows it belongs to another run of the flow,
# which happens while a build is under way, so such a set is refused.
layouts = [SYNTHESIS] + [f"{BUILD}/{stage}.def" for stage in STAGES]
missing = [path for path in layouts + [ENGINE_LEF] if not os.path.isfile(path)]
if missing:
    raise SystemExit("census: missing " + ", ".join(missing))
for earlier, later in zip(layouts, layouts[1:]):
    if os.path.getmtime(earlier) > os.path.getmtime(later):
        raise SystemExit(f"census: {earlier} is newer than {later}, so the stages come from different runs")
if "--inputs" in sys.argv:
    sys.exit(0)
arguments = [word for word in sys.argv[1:] if word != "--inputs"]

masters = {}
for vt in ("R", "L", "SL"):
    read_lef(f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef", masters)
read_lef(ENGINE_LEF, masters)

synthesis = read_netlist_cells(SYNTHESIS)
stages = {stage: own(read_components(f"{BUILD}/{stage}.def")) for stage in STAGES}
final_all = read_components(FINAL)
final = stages["6_final"]
nets, port_directions = read_connections(FINAL)

first_stage = {}
previous = synthesis
for stage in STAGES:
    cells = stages[stage]
    for name in cells:
        if name not in previous and name not in first_stage:
            first_stage[name] = stage
    previous = cells
added = [name for name in final if name not in synthesis]
kept = len(final) - len(added)

# connectivity of the final layout
driver = {}
loads = collections.defaultdict(list)
inputs = collections.defaultdict(list)
outputs = collections.defaultdict(list)
for net, pins in nets.items():
    for inst, pin in pins:
        if inst == "PIN":
            if port_directions.get(pin) == "INPUT":
                driver[net] = ("PIN", pin)
            else:
                loads[net].append(("PIN", pin))
            continue
        direction = masters.get(final_all.get(inst, ""), {"pins": {}})["pins"].get(pin, "INPUT")
        if direction == "OUTPUT":
            driver[net] = (inst, pin)
            outputs[inst].append(net)
        else:
            loads[net].append((inst, pin))
            inputs[inst].append(net)

added_set = set(added)


def terminal(inst, pin):
    """Label of a chain end that names its net group, or None for a logic gate."""
    if inst == "PIN":
        return ("port", re.sub(r"\[\d+\]$", "", pin))
    master = final_all[inst]
    if master == "lookup_engine":
        return ("engine", re.sub(r"\[\d+\]$", "", pin))
    if is_register(master):
        module = inst.split(".")[0] if "." in inst else "top:" + re.sub(r"[\[$].*", "", inst)
        return ("register", module, pin)
    if master.startswith("TIE"):
        return ("tie",)
    return None


def cone(inst, forward, limit=12):
    """Ports, engine pins and registers within reach of a logic gate."""
    found = set()
    frontier = [inst]
    seen = {inst}
    for _ in range(limit):
        following = []
        for cell in frontier:
            for net in (outputs[cell] if forward else inputs[cell]):
                ends = loads[net] if forward else ([driver[net]] if net in driver else [])
                for end_inst, end_pin in ends:
                    label = terminal(end_inst, end_pin)
                    if label:
                        found.add(label)
                    elif end_inst not in seen:
                        seen.add(end_inst)
                        following.append(end_inst)
        if found or not following:
            break
        frontier = following
    return found


def chain_ends(inst):
    """Driver and loads of the buffer chain through an added cell, each as a set of labels."""
    master = final[inst]
    roots = set()
    leaves = set()
    if is_buffer(master):
        cell = inst
        while True:
            source = driver.get(inputs[cell][0]) if inputs[cell] else None
            if source is None:
                break
            if source[0] != "PIN" and source[0] in added_set and is_buffer(final_all[source[0]]):
                cell = source[0]
                continue
            label = terminal(*source)
            roots |= {label} if label else cone(source[0], False)
            break
        stack = [inst]
        while stack:
            cell = stack.pop()
            for net in outputs[cell]:
                for end_inst, end_pin in loads[net]:
                    if end_inst != "PIN" and end_inst in added_set and is_buffer(final_all[end_inst]):
                        stack.append(end_inst)
                        continue
                    label = terminal(end_inst, end_pin)
                    leaves |= {label} if label else cone(end_inst, True)
    else:
        roots = cone(inst, False)
        leaves = cone(inst, True)
    return roots, leaves


SCAN_PORTS = {"scan_en", "test_mode", "scan_in", "scan_out"}
SCAN_PINS = {"SI", "SE"}
SCAN_ENGINE = {"scan_en", "test_mode", "scan_in", "scan_out"}


def serves_scan(roots, leaves):
    if any(label[0] == "port" and label[1] in {"scan_en", "test_mode", "scan_in"} for label in roots):
        return True
    if not leaves:
        return False
    for label in leaves:
        if label[0] == "register" and label[2] in SCAN_PINS:
            continue
        if label[0] == "engine" and label[1] in SCAN_ENGINE:
            continue
        if label[0] == "port" and label[1] in SCAN_PORTS:
            continue
        return False
    return True


def net_group(roots, leaves, kind):
    if kind == "clock tree":
        return "clock trees"
    if kind == "scan":
        return "scan"
    ends = roots | leaves
    ports = {label[1] for label in ends if label[0] == "port"}
    root_ports = {label[1] for label in roots if label[0] == "port"}
    engine_pins = {label[1] for label in ends if label[0] == "engine"}
    modules = {label[1] for label in ends if label[0] == "register"}
    if any(re.match(r"pipe\d_req_(key|tag)$", port) for port in root_ports) \
            and engine_pins <= {"pipe_req_key", "pipe_req_tag"}:
        return "pipe keys and tags"
    if any(re.match(r"pipe\d_(req_valid|req_ready|rsp_)", port) for port in ports) \
            or any(pin.startswith(("pipe_req_valid", "pipe_req_ready", "pipe_rsp_")) for pin in engine_pins):
        return "pipe valid, ready and results"
    if any(port.startswith("cmd_") for port in ports) or "u_command_port" in modules:
        return "command port"
    if any(port.startswith("ring_") for port in ports) or any(pin.startswith("ring_") for pin in engine_pins) \
            or "u_ring_node" in modules or any(module.startswith("top:ring_") for module in modules):
        return "ring"
    if engine_pins - SCAN_ENGINE - {"clk", "rst_n"}:
        return "spine"
    if modules & {"u_consume_arbiter", "u_consumed_bits"}:
        return "consume arbiter"
    return "other"


def stage_kind(name, master, stage):
    if name.startswith(("clkbuf", "engine_clock_delay")):
        return "clock tree"
    if name.startswith(("scan_en_port", "test_mode_port")):
        return "scan"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("load_slew", "wire", "max_length")):
        return "slew and load repair"
    # the placement's timing-driven repair names its slew and load buffers so
    if name.startswith("rebuffer") and stage == "3_1_global":
        return "slew and load repair"
    if name.startswith(("rebuffer", "split", "remap")):
        return "setup repair"
    if master.startswith("TIE"):
        return "tie cells"
    raise SystemExit(f"no kind for {name} ({master}) added in {stage}")


# sign-off power table
# A table of another layout would give figures for cells that are not there,
# so every cell of this layout must be in it.
not_run = []
power = {}
if not os.path.isfile(POWER):
    not_run.append(f"power at TT, no sign-off power table {POWER}")
else:
    with open(POWER) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[5])
    absent = [name for name in final if name not in power]
    if absent:
        not_run.append(f"power at TT, {len(absent)} of the layout's {len(final)} own cells are not in {POWER} "
                       f"(such as {absent[0]}), so it belongs to another layout")
        power = {}
with_power = bool(power)

census = {}
for name in added:
    master = final[name]
    stage = first_stage[name]
    named_kind = stage_kind(name, master, stage)
    kind = named_kind
    roots, leaves = chain_ends(name)
    if kind != "clock tree" and serves_scan(roots, leaves):
        kind = "scan"
    census[name] = {"kind": kind, "named": named_kind, "stage": stage, "group": net_group(roots, leaves, kind),
                    "area": masters[master]["area"], "power": power.get(name, 0.0)}

# tables
def rows(header, lines):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for line in [header] + lines:
        print(f"   * - {line[0]}")
        for cell in line[1:]:
            print(f"     - {cell}")
    print()


def milliwatts(watts):
    return f"{watts * 1e3:.3f}" if with_power else "not run"


print(f".. generated by scripts/top_cell_census.py from {FINAL} and {SYNTHESIS}")
print()
print(f"top cells: synthesis {len(synthesis)}, routed layout {len(final)}")
print(f"routed layout: {kept} cells of the synthesis, {len(added)} added after it; "
      f"{len(synthesis) - kept} synthesized cells gone")
gone = collections.Counter()
previous = synthesis
for stage in STAGES:
    cells = stages[stage]
    gone.update({stage: sum(1 for name in previous if name in synthesis and name not in cells)})
    previous = cells
print("synthesized cells gone at stage: " + ", ".join(f"{stage} {count}" for stage, count in gone.items() if count))
left_out = collections.Counter(re.sub(r"_ASAP7.*", "", master) for master in final_all.values()
                               if master.startswith(("FILLER", "DECAP", "TAPCELL")))
print("left out: " + ", ".join(f"{count} {master}" for master, count in sorted(left_out.items())))
print()

kind_stages = collections.defaultdict(collections.Counter)
for cell in census.values():
    kind_stages[cell["kind"]][cell["stage"]] += 1
lines = []
for kind in KINDS:
    members = [cell for cell in census.values() if cell["kind"] == kind]
    stage_text = ", ".join(f"{stage} {count}" for stage, count in sorted(kind_stages[kind].items()))
    lines.append([kind, len(members), f"{sum(cell['area'] for cell in members):.1f}",
                  milliwatts(sum(cell['power'] for cell in members)), stage_text])
lines.append(["total", len(census), f"{sum(cell['area'] for cell in census.values()):.1f}",
              milliwatts(sum(cell['power'] for cell in census.values())), ""])
rows(["Kind", "Cells", "Area (um2)", "Power, TT (mW)", "Added at stage"], lines)

lines = []
for group in GROUPS:
    counts = collections.Counter(cell["kind"] for cell in census.values() if cell["group"] == group)
    members = [cell for cell in census.values() if cell["group"] == group]
    lines.append([group] + [counts[kind] for kind in KINDS] + [len(members)])
rows(["Net group"] + KINDS + ["Total"], lines)

# scan swap and the scan nets' own cells
scan_named = collections.Counter(cell["named"] for cell in census.values() if cell["kind"] == "scan")
print("scan cells by the kind their names give: " + ", ".join(f"{kind} {count}" for kind, count in scan_named.most_common()))
swap_area = sum(masters[stages["2_3_scan"][name]]["area"] - masters[synthesis[name]]["area"]
                for name in synthesis if stages["2_3_scan"][name] != synthesis[name])
swapped = sum(1 for name in synthesis if stages["2_3_scan"][name] != synthesis[name])
print(f"scan swap: {swapped} flops replaced in place, {swap_area:+.1f} um2")
print()

# the hold aim on the pipe keys and tags
aim = sorted(name for name, cell in census.items()
             if cell["kind"] == "hold buffers" and cell["stage"] == "5_3_eco" and cell["group"] == "pipe keys and tags")
pipe_hold = collections.Counter(cell["stage"] for cell in census.values()
                                if cell["kind"] == "hold buffers" and cell["group"] == "pipe keys and tags")
total_power = sum(power.get(name, 0.0) for name, master in final.items())
aim_power = sum(census[name]["power"] for name in aim)
print(f"hold buffers on the pipe keys and tags by stage: {dict(sorted(pipe_hold.items()))}")
aim_text = f"{len(aim)} cells, {sum(census[name]['area'] for name in aim):.1f} um2"
if with_power:
    aim_text += f", {milliwatts(aim_power)} mW at TT of the top's own {milliwatts(total_power)} mW"
print(f"hold aim (5_3_eco hold buffers on pipe keys and tags): {aim_text}")
with open(os.environ.get("AIM_LIST", "/dev/null"), "w") as listing:
    listing.write("\n".join(aim) + "\n")

# flat hold of the pipe keys and tags without the aim
path_table = arguments[0] if arguments else ""
if not os.path.isfile(path_table):
    engine = [os.environ.get(name, "") for name in ("ENGINE_NETLIST", "ENGINE_SPEF")]
    missing = [path for path in engine if path and not os.path.isfile(path)]
    reason = f"no engine sign-off {' or '.join(missing)}" if missing else f"no path table {path_table or 'given'}"
    not_run.append(f"flat hold of the pipe keys and tags at FF and its estimate without the aim, {reason}")
else:
    paths = collections.defaultdict(list)
    slack = {}
    with open(path_table) as table:
        for line in table:
            if line.startswith(("#", "start\t")):
                continue
            start, end, path_slack, pin, inst, arrival = line.rstrip("\n").split("\t")
            paths[(start, end)].append((pin, inst, float(arrival)))
            slack[(start, end)] = float(path_slack)
    aim_set = set(aim)
    worst = collections.defaultdict(lambda: [1e9, 1e9, 0, 0])
    for key, points in paths.items():
        removed = 0.0
        for (pin, inst, arrival), (next_pin, next_inst, next_arrival) in zip(points, points[1:]):
            if inst in aim_set and next_inst == inst:
                removed += next_arrival - arrival
        pipe = re.match(r"pipe(\d)", key[0]).group(1)
        entry = worst[pipe]
        entry[0] = min(entry[0], slack[key])
        entry[1] = min(entry[1], slack[key] - removed)
        entry[2] += 1
        entry[3] += slack[key] - removed < 0
    lines = [[f"pipe {pipe}", entry[2], f"{entry[0]:+.1f}", f"{entry[1]:+.1f}", entry[3]]
             for pipe, entry in sorted(worst.items())]
    rows(["Pipe keys and tags", "Endpoints", "Flat hold at FF (ps)", "Without the aim, estimate (ps)",
          "Endpoints below 0 without the aim"], lines)

for part in not_run:
    print(f"not run: {part}")
sys.exit(1 if not_run else 0)
