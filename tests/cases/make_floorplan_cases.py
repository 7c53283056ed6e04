# Writes the floorplan cases in tests/cases/floorplan
import os
out = "tests/cases/floorplan"
os.makedirs(out, exist_ok=True)

def um(v): return int(round(v * 1000))

def pin(name, side, pos, die, direction="INPUT"):
    w, h = die
    if side == "east":
        rect, at = "( -42 -12 ) ( 42 12 )", (um(w) - 42, um(pos)); layer = "M4"
    elif side == "west":
        rect, at = "( -42 -12 ) ( 42 12 )", (42, um(pos)); layer = "M4"
    elif side == "south":
        rect, at = "( -12 -42 ) ( 12 42 )", (um(pos), 42); layer = "M5"
    else:
        rect, at = "( -12 -42 ) ( 12 42 )", (um(pos), um(h) - 42); layer = "M5"
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + PORT\n        + LAYER {layer} {rect}\n        + PLACED ( {at[0]} {at[1]} ) N ;")

def supply(die, top):
    w, h = die
    lines = []
    for net, use, x in (("VDD", "POWER", 1.0), ("VSS", "GROUND", 3.0)):
        lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}\n"
                     f"      + PORT\n        + LAYER {top} ( -144 -16 ) ( 144 16 )\n        + FIXED ( {um(x)} {um(h / 2)} ) N ;")
    return lines

def specialnets(die, top):
    w, h = die
    out = []
    for net, x in (("VDD", 1.0), ("VSS", 3.0)):
        out.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}\n"
                   f"      + ROUTED {top} 288 + SHAPE STRIPE ( {um(x)} 0 ) ( {um(x)} {um(h)} ) ;")
    return out

TITLES = {
    "part_good": "Partition case that meets every floorplan and scan target",
    "part_pin_side": "Partition case with scan_out[5] on the south edge",
    "part_mixed_clock": "Partition case whose chain 3 runs through a flop on aux_clk",
    "part_sync_end": "Partition case whose chain 5 ends on a synchronizer's first stage",
    "part_keepout": "Partition case with a flop inside the keep-out of bank_a",
    "part_sparse": "Partition case with two banks left out",
    "part_no_pins": "Partition case without its PINS section",
    "part_spare_far": "Partition case whose second spare cluster stands 2 um from the first, leaving the east end of its row out of reach",
    "part_spare_incomplete": "Partition case whose first spare cluster lacks its XOR",
    "top_good": "Top case that meets every floorplan and scan target",
    "top_channel": "Top case with 12 um channels between the partition columns",
    "top_orient": "Top case with u_part2 placed R0",
    "top_west_pin": "Top case with csr_req on the west edge",
    "top_facing": "Top case with a southern matrix macro turned away from its channel",
    "top_mixed_chain": "Top case whose reg_clk chain holds a dfe_clk flop",
}

SPARE_MIX = [("inv_0", "INVx1", 0.162), ("inv_1", "INVx1", 0.162), ("buf_0", "BUFx2", 0.27), ("buf_1", "BUFx4", 0.378),
             ("nand2", "NAND2x1", 0.324), ("nor2", "NOR2x1", 0.324), ("aoi21", "AOI21x1", 0.432),
             ("oai21", "OAI21x1", 0.432), ("xor2", "XOR2x2", 0.594), ("flop", "SDFHx1", 1.35), ("icg", "ICGx1", 0.972),
             ("tie", "TIELOx1", 0.162)]

# A spare cluster as the flow places it: its cells side by side in one row, fixed
def spare_cluster(index, x, y, orient="N", leave_out=()):
    comps = []
    for short, cell, width in SPARE_MIX:
        if short not in leave_out:
            comps.append((f"spare_{index:02d}_{short}", f"{cell}_ASAP7_75t_R", round(x, 3), y, orient, "FIXED"))
        x += width
    return comps

def row_line(index, x, y, sites, orient="N"):
    return f"ROW ROW_{index} asap7sc7p5t {um(x)} {um(y)} {orient} DO {sites} BY 1 STEP 54 0 ;"

def write_def(path, design, die, comps, pins, nets, top_layer, with_pins=True, rows=()):
    w, h = die
    title = TITLES[os.path.basename(path)[:-4]]
    lines = [f"# {title}", "# Written by tests/cases/make_floorplan_cases.py", "", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {um(w)} {um(h)} ) ;"]
    lines += list(rows)
    lines.append(f"COMPONENTS {len(comps)} ;")
    for name, master, x, y, orient, status in comps:
        lines.append(f"    - {name} {master} + {status} ( {um(x)} {um(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    if with_pins:
        plist = supply(die, top_layer) + pins
        lines.append(f"PINS {len(plist)} ;")
        lines += plist
        lines.append("END PINS")
    sn = specialnets(die, top_layer)
    lines.append(f"SPECIALNETS {len(sn)} ;")
    lines += sn
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(nets)} ;")
    for name, conns, use in nets:
        body = " ".join(f"( {a} {b} )" for a, b in conns)
        lines.append(f"    - {name} {body} + USE {use} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    open(path, "w").write("\n".join(lines) + "\n")

def esc(name):
    return name.replace("[", "\\[").replace("]", "\\]")

# Partition case
def partition(variant=None):
    die = (86.4, 57.6)
    comps = [
        ("bank_a", "fakeram_256x64", 0.0, 4.0, "FN", "FIXED"),
        ("bank_b", "fakeram_256x64", 22.72, 4.0, "N", "FIXED"),
        ("bank_c", "fakeram_256x64", 43.0, 4.0, "FN", "FIXED"),
        ("bank_d", "fakeram_256x64", 65.72, 4.0, "N", "FIXED"),
    ]
    if variant == "sparse":
        comps = comps[:2]
    flops = [f"chain{k}_flop" for k in range(6)]
    if variant == "sync_end":
        flops[5] = "u_sync.meta$_DFF_P_"
    for k, name in enumerate(flops):
        x, y = 10.0 + 10.8 * k, 50.22
        if variant == "keepout" and k == 0:
            x, y = 17.28, 20.25
        comps.append((esc(name), "SDFHx1_ASAP7_75t_R", x, y, "N", "PLACED"))
    comps.append(("scan_buffer_0", "BUFx2_ASAP7_75t_R", 8.1, 50.22, "N", "PLACED"))
    comps.append(("clock_gate_1", "ICGx1_ASAP7_75t_R", 20.0, 50.49, "FS", "PLACED"))
    # Two spare clusters in the row at 48.6 um, each flop at the end of chain 0 and chain 1
    comps += spare_cluster(0, 15.0, 48.6, leave_out=("xor2",) if variant == "spare_incomplete" else ())
    comps += spare_cluster(1, 19.0 if variant == "spare_far" else 60.0, 48.6)
    spare_flops = {0: "spare_00_flop", 1: "spare_01_flop"}
    if variant == "mixed_clock":
        comps.append(("chain3_second", "SDFHx1_ASAP7_75t_R", 45.0, 50.49, "FS", "PLACED"))
    if variant == "sync_end":
        comps.append((esc("u_sync.q$_DFF_P_"), "DFFHQNx1_ASAP7_75t_R", 70.0, 50.49, "FS", "PLACED"))
    names = ["core_clk", "scan_en"] + [f"scan_in[{k}]" for k in range(6)] + [f"scan_out[{k}]" for k in range(6)]
    if variant == "mixed_clock":
        names.append("aux_clk")
    pins = []
    for i, name in enumerate(names):
        side, pos = "east", 56.5 - 0.6 * i
        if variant == "pin_side" and name == "scan_out[5]":
            side, pos = "south", 40.0
        pins.append(pin(name, side, pos, die, "OUTPUT" if name.startswith("scan_out") else "INPUT"))
    clock = [("PIN", "core_clk"), ("clock_gate_1", "CLK")] + [(esc(f), "CLK") for k, f in enumerate(flops) if k != 1]
    clock += [(spare, "CLK") for spare in spare_flops.values()] + [(f"spare_{k:02d}_icg", "CLK") for k in spare_flops]
    if variant == "sync_end":
        clock.append((esc("u_sync.q$_DFF_P_"), "CLK"))
    nets = [("core_clk", clock, "CLOCK"),
            ("gated_clock_1", [("clock_gate_1", "GCLK"), (esc(flops[1]), "CLK")], "CLOCK"),
            ("scan_en", [("PIN", "scan_en"), ("clock_gate_1", "SE")] + [(esc(f), "SE") for f in flops]
             + [(spare, "SE") for spare in spare_flops.values()] + [(f"spare_{k:02d}_icg", "SE") for k in spare_flops],
             "SIGNAL")]
    if variant == "mixed_clock":
        nets.append(("aux_clk", [("PIN", "aux_clk"), ("chain3_second", "CLK")], "CLOCK"))
        nets[2][1].append(("chain3_second", "SE"))
    for k, f in enumerate(flops):
        if k == 0:
            nets.append((f"scan_in[{k}]", [("PIN", f"scan_in[{k}]"), ("scan_buffer_0", "A")], "SIGNAL"))
            nets.append(("scan_net_0", [("scan_buffer_0", "Y"), (esc(f), "SI")], "SIGNAL"))
        else:
            nets.append((f"scan_in[{k}]", [("PIN", f"scan_in[{k}]"), (esc(f), "SI")], "SIGNAL"))
        if variant == "mixed_clock" and k == 3:
            nets.append(("chain3_link", [(esc(f), "QN"), ("chain3_second", "SI")], "SIGNAL"))
            nets.append((f"scan_out[{k}]", [("PIN", f"scan_out[{k}]"), ("chain3_second", "QN")], "SIGNAL"))
        elif k in spare_flops:
            nets.append((f"chain{k}_spare_link", [(esc(f), "QN"), (spare_flops[k], "SI")], "SIGNAL"))
            nets.append((f"scan_out[{k}]", [("PIN", f"scan_out[{k}]"), (spare_flops[k], "QN")], "SIGNAL"))
        else:
            nets.append((f"scan_out[{k}]", [("PIN", f"scan_out[{k}]"), (esc(f), "QN")], "SIGNAL"))
    if variant == "sync_end":
        next(net for net in nets if net[0] == "scan_out[5]")[1].append((esc("u_sync.q$_DFF_P_"), "D"))
        next(net for net in nets if net[0] == "scan_out[4]")[1].append((esc(flops[5]), "D"))
    name = f"part_{variant}" if variant else "part_good"
    write_def(f"{out}/{name}.def", "lcs_part", die, comps, pins, nets, "M6", with_pins=variant != "no_pins",
              rows=[row_line(0, 0.0, 48.6, 1600)])
    table = ["chain clock flops first last"]
    for k, f in enumerate(flops):
        count = 2 if (variant == "mixed_clock" and k == 3) or k in spare_flops else 1
        last = "chain3_second" if variant == "mixed_clock" and k == 3 else spare_flops.get(k, f)
        table.append(f"{k} core_clk {count} {esc(f)} {esc(last)}")
    if variant is None:
        open(f"{out}/part_chains.txt", "w").write("\n".join(table) + "\n")

for v in (None, "pin_side", "mixed_clock", "sync_end", "keepout", "sparse", "no_pins", "spare_far", "spare_incomplete"):
    partition(v)

# Top case
def top(variant=None):
    die = (380.0, 190.0)
    east_x = 132.0 if variant == "channel" else 130.0
    comps = [
        ("u_part0", "lcs_part", 0.0, 0.0, "N", "FIXED"),
        ("u_part1", "lcs_part", east_x, 0.0, "N", "FIXED"),
        ("u_part2", "lcs_part", 0.0, 100.0, "N" if variant == "orient" else "FS", "FIXED"),
        ("u_part3", "lcs_part", east_x, 100.0, "FS", "FIXED"),
        (esc("u_matrix_store.g_ram[0].u_ram.u_mem"), "fakeram7_256x256", 263.5, 0.0, "FN", "FIXED"),
        (esc("u_matrix_store.g_ram[1].u_ram.u_mem"), "fakeram7_256x256", 346.75, 0.0, "FN" if variant == "facing" else "N", "FIXED"),
        (esc("u_matrix_store.g_ram[2].u_ram.u_mem"), "fakeram7_256x256", 263.5, 106.0, "S", "FIXED"),
        (esc("u_matrix_store.g_ram[3].u_ram.u_mem"), "fakeram7_256x256", 346.75, 106.0, "FS", "FIXED"),
        ("u_delay_line.u_mem", "fakeram7_256x32", 317.57, 40.0, "N", "FIXED"),
    ]
    chains = {24: ["chain24_flop"], 25: ["chain25_flop"], 26: ["chain26_first", "chain26_second"],
              27: ["chain27_flop"], 28: ["chain28_flop"], 29: ["chain29_flop"]}
    clocks = {24: "core_clk", 25: "core_clk", 26: "core_clk", 27: "dfe_clk", 28: "dfe_clk", 29: "reg_clk"}
    if variant == "mixed_chain":
        clocks[29] = "dfe_clk"
    x = 300.0
    for index, flops in chains.items():
        for f in flops:
            comps.append((f, "SDFHx1_ASAP7_75t_R", x, 95.04, "N", "PLACED"))
            x += 2.7
    # Three spare clusters in the row at 95.58 um, one on each clock, each flop at the end of a chain of its clock
    for cluster, (start, index) in enumerate(((277.1, 25), (307.1, 28), (337.1, 29))):
        comps += spare_cluster(cluster, start, 95.58)
        chains[index] = chains[index] + [f"spare_{cluster:02d}_flop"]
    spare_gates = {f"spare_{cluster:02d}_icg": clocks[index] for cluster, index in enumerate((25, 28, 29))}
    comps.append(("scan_buffer_24", "BUFx2_ASAP7_75t_R", 298.0, 95.04, "N", "PLACED"))
    comps.append(("clock_gate_24", "ICGx1_ASAP7_75t_R", 300.0, 95.31, "FS", "PLACED"))
    comps.append((esc("u_sync.meta$_DFF_P_"), "DFFHQNx1_ASAP7_75t_R", 330.0, 95.31, "FS", "PLACED"))
    comps.append((esc("u_sync.q$_DFF_P_"), "DFFHQNx1_ASAP7_75t_R", 332.0, 95.31, "FS", "PLACED"))
    south = ["rx_tdata[0]", "rx_tvalid", "rx_tready", "probe_chip[0]", "probe_valid", "dfe_clk", "dfe_rst_n"]
    east = ["mat_data[0]", "mat_valid", "mat_ready", "core_clk", "core_rst_n"]
    north = (["csr_req", "csr_ack", "slot_trigger", "reg_clk", "reg_rst_n", "scan_en"]
             + [f"scan_in[{k}]" for k in range(30)] + [f"scan_out[{k}]" for k in range(30)])
    outputs = {"rx_tready", "probe_chip[0]", "probe_valid", "mat_data[0]", "mat_valid", "csr_ack"} | {f"scan_out[{k}]" for k in range(30)}
    pins = []
    for i, name in enumerate(south):
        pins.append(pin(name, "south", 300.0 + 1.44 * i, die, "OUTPUT" if name in outputs else "INPUT"))
    for i, name in enumerate(east):
        pins.append(pin(name, "east", 90.0 + 1.2 * i, die, "OUTPUT" if name in outputs else "INPUT"))
    for i, name in enumerate(north):
        side, pos = "north", 297.6 + 0.72 * i
        if variant == "west_pin" and name == "csr_req":
            side, pos = "west", 150.0
        pins.append(pin(name, side, pos, die, "OUTPUT" if name in outputs else "INPUT"))
    nets = []
    clock_loads = {"core_clk": [("clock_gate_24", "CLK"), (esc("u_sync.meta$_DFF_P_"), "CLK"), (esc("u_sync.q$_DFF_P_"), "CLK")]
                   + [(f"u_part{p}", "core_clk") for p in range(4)], "dfe_clk": [], "reg_clk": []}
    for index, flops in chains.items():
        for f in flops:
            if index == 24:
                continue
            clock_loads[clocks[index]].append((f, "CLK"))
    for gate, clock in spare_gates.items():
        clock_loads[clock].append((gate, "CLK"))
    for clock, loads in clock_loads.items():
        nets.append((clock, [("PIN", clock)] + loads, "CLOCK"))
    nets.append(("gated_clock_24", [("clock_gate_24", "GCLK"), ("chain24_flop", "CLK")], "CLOCK"))
    nets.append(("scan_en", [("PIN", "scan_en"), ("clock_gate_24", "SE")] + [(f, "SE") for fl in chains.values() for f in fl], "SIGNAL"))
    for k in range(24):
        part, port = k // 6, k % 6
        nets.append((f"scan_in[{k}]", [("PIN", f"scan_in[{k}]"), (f"u_part{part}", f"scan_in\\[{port}\\]")], "SIGNAL"))
        nets.append((f"scan_out[{k}]", [("PIN", f"scan_out[{k}]"), (f"u_part{part}", f"scan_out\\[{port}\\]")], "SIGNAL"))
    for index, flops in chains.items():
        if index == 24:
            nets.append((f"scan_in[{index}]", [("PIN", f"scan_in[{index}]"), ("scan_buffer_24", "A")], "SIGNAL"))
            nets.append(("scan_net_24", [("scan_buffer_24", "Y"), (flops[0], "SI")], "SIGNAL"))
        else:
            nets.append((f"scan_in[{index}]", [("PIN", f"scan_in[{index}]"), (flops[0], "SI")], "SIGNAL"))
        for a, b in zip(flops, flops[1:]):
            nets.append((f"{a}_scan", [(a, "QN"), (b, "SI")], "SIGNAL"))
        nets.append((f"scan_out[{index}]", [("PIN", f"scan_out[{index}]"), (flops[-1], "QN")], "SIGNAL"))
    next(net for net in nets if net[0] == "scan_out[27]")[1].append((esc("u_sync.meta$_DFF_P_"), "D"))
    nets.append(("sync_stage", [(esc("u_sync.meta$_DFF_P_"), "QN"), (esc("u_sync.q$_DFF_P_"), "D")], "SIGNAL"))
    name = f"top_{variant}" if variant else "top_good"
    write_def(f"{out}/{name}.def", "lcs_top", die, comps, pins, nets, "M7", rows=[row_line(0, 270.0, 95.58, 1481)])
    if variant is None:
        table = ["chain clock flops first last"]
        for index, flops in chains.items():
            table.append(f"{index} {clocks[index]} {len(flops)} {flops[0]} {flops[-1]}")
        open(f"{out}/top_chains.txt", "w").write("\n".join(table) + "\n")

for v in (None, "channel", "orient", "west_pin", "facing", "mixed_chain"):
    top(v)
