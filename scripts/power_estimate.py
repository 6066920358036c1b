#!/usr/bin/env python3
"""Costed estimate of the release 1.5 clock gates from the release 1.4 workload duties.

Usage: power_estimate.py DUTY_FILE   (the output of make power-duty-base)
Prints the table of levers in reStructuredText and the total against the 19.6 mW needed.
"""
import collections
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIB = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM_LIBS = {
    "2kbyte": f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
    "1kbyte": f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib",
}
VOLTS = 1.8
PERIOD_NS = 12.82
NEEDED_MW = 19.6
# wire from the tap to each gate's clock pin, about 50 um, and the enable net's load, charged twice for
# each run of open edges
GATE_WIRE_FF = 10.0
ENABLE_FF = 10.0

# label in the duty file, gates, flops a gate, what the gate saves beside its flops
LEVERS = [
    ("sram", "SRAM clk0 at its leaf (u_snap0 to u_region)", 7, 0, "clk0"),
    ("sram_read", "SRAM wrapper rdata, opened by the read-issued flag", 7, 32, "flag"),
    ("dump", "correlator dump and chain registers, one gate a correlator", 64, 34, ""),
    ("trk_words", "channel carrier and code words", 4, 64, ""),
    ("trk_dumps", "channel epoch count and early, prompt and late dumps (burst clock)", 4, 140, ""),
    ("acs", "add-compare-select: metric ring, step and pairing registers", 1, 679, ""),
    ("loop", "loop filter: integrators, stages and loop word", 1, 447, ""),
    ("frame", "framer: window, CRC, counters and pending flags", 1, 349, ""),
    ("power_datapath", "power unit datapath", 1, 260, ""),
    ("power_map", "power unit map word and address", 1, 64, ""),
    ("power_peak", "power unit peak registers", 1, 35, ""),
    ("traceback", "traceback: every register", 1, 126, ""),
    ("acq_shadow", "acquisition shadow generator", 1, 56, ""),
    ("acq_line", "acquisition shadow line, one gate a group of 16", 4, 16, ""),
    ("acq_count", "acquisition bin and pass counters", 1, 96, ""),
    ("capture", "snapshot capture", 1, 96, ""),
    ("queue", "message queue write data, address and counts", 1, 105, ""),
    ("region", "region match stage and compare registers", 1, 46, ""),
    ("window_read", "memory window read data", 1, 32, ""),
    ("reg_bank", "register bank configuration words (axi_clk)", 1, 476, ""),
]


def cell_body(text, cell):
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        sys.exit(f"power_estimate: {cell} not in the Liberty")
    end = text.find("\n    cell (", start + 10)
    return text[start:end]


def pin_energy_pj(text, cell, pin):
    """internal energy of one rise and one fall at the smallest slew, plus C V^2 of the pin"""
    body = cell_body(text, cell)
    start = body.find(f'pin ("{pin}")')
    if start < 0:
        sys.exit(f"power_estimate: {cell}/{pin} not in the Liberty")
    block = body[start:start + 20000]
    capacitance = float(re.search(r"\bcapacitance : ([\d.]+)", block).group(1))
    power = block[block.find("internal_power"):]
    energy = 0.0
    for kind in ("rise_power", "fall_power"):
        match = re.search(kind + r'[^{]*\{.*?values\s*\(\s*"([^",]*)', power, re.S)
        if not match:
            sys.exit(f"power_estimate: no {kind} on {cell}/{pin}")
        energy += float(match.group(1))
    return energy + capacitance * VOLTS * VOLTS


def sram_edge_pj(path):
    text = open(path).read()
    start = text.find("pin(clk0)")
    if start < 0:
        sys.exit(f"power_estimate: no clk0 in {path}")
    match = re.search(r'rise_power\(scalar\)\s*\{\s*values\("([^"]+)"\)', text[start:])
    return float(match.group(1))


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    duty = collections.defaultdict(list)
    for line in open(sys.argv[1]):
        fields = line.split()
        if len(fields) != 6 or fields[0] != "DUTY":
            sys.exit(f"power_estimate: unread line: {line.rstrip()}")
        label, path, index, count, cycles = fields[1], fields[2], int(fields[3]), int(fields[4]), int(fields[5])
        path = re.sub(r"\.u_duty\w*(\.unnamedblk\d+)?$", "", path).replace("columbine_dcr_tb.dut.", "")
        if label == "sram" and index == 1:
            label = "sram_read"
        duty[label].append((path, count, cycles))

    liberty = open(CELL_LIB).read()
    flop_pj = pin_energy_pj(liberty, "sky130_fd_sc_hd__sdfxtp_1", "CLK")
    gate_pj = pin_energy_pj(liberty, "sky130_fd_sc_hd__sdlclkp_4", "CLK")
    edge_pj = {size: sram_edge_pj(path) for size, path in SRAM_LIBS.items()}
    core_cycles = max(cycles for path, count, cycles in duty["sram"])
    run_ns = core_cycles * PERIOD_NS

    rows = []
    total = 0.0
    for label, text, gates, flops, extra in LEVERS:
        entries = duty.get(label)
        if not entries:
            sys.exit(f"power_estimate: no duty for {label}")
        if gates % len(entries) == 0:
            entries = [entry for entry in entries for copy in range(gates // len(entries))]
        if len(entries) != gates:
            sys.exit(f"power_estimate: {label} has {len(entries)} duties for {gates} gates")
        saved_pj = 0.0
        open_edges = 0
        edges = 0
        for path, count, cycles in entries:
            open_edges += count
            edges += cycles
            if extra == "clk0":
                size = "1kbyte" if path == "u_region" else "2kbyte"
                saved_pj += 2 * edge_pj[size] * (cycles - count)
            else:
                saved_pj += flops * flop_pj * (cycles - count)
            saved_pj -= (gate_pj + GATE_WIRE_FF * 1e-3 * VOLTS * VOLTS) * cycles
            saved_pj -= 2 * ENABLE_FF * 1e-3 * VOLTS * VOLTS * count
            if extra == "flag":
                saved_pj -= flop_pj * cycles
        saved_mw = saved_pj / run_ns
        total += saved_mw
        rows.append((text, gates, gates * flops, 100.0 * open_edges / edges, saved_mw))

    print(f"Workload: {core_cycles} core_clk cycles at {PERIOD_NS} ns. Clock pin energy a cycle: "
          f"scan flop {flop_pj:.4f} pJ, sdlclkp_4 {gate_pj:.4f} pJ; SRAM clk0 a edge "
          f"{edge_pj['2kbyte']:.2f} pJ (2 KB), {edge_pj['1kbyte']:.2f} pJ (1 KB). Each gate is charged "
          f"{GATE_WIRE_FF:.0f} fF of input wire a cycle and {ENABLE_FF:.0f} fF of enable net twice an open edge.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Lever")
    print("     - Gates")
    print("     - Flops")
    print("     - Open edges (%)")
    print("     - Saving (mW)")
    for text, gates, flops, open_share, saved in rows:
        print(f"   * - {text}")
        print(f"     - {gates}")
        print(f"     - {flops}")
        print(f"     - {open_share:.2f}")
        print(f"     - {saved:.2f}")
    print(f"   * - total")
    print(f"     - {sum(row[1] for row in rows)}")
    print(f"     - {sum(row[2] for row in rows)}")
    print(f"     -")
    print(f"     - {total:.2f}")
    print()
    print(f"ESTIMATE {total:.2f} mW against {NEEDED_MW} mW needed, margin {total - NEEDED_MW:.2f} mW")


if __name__ == "__main__":
    main()
