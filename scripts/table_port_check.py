#!/usr/bin/env python3
"""Checks that no asynchronous reset or set reaches the range-index table's port.

The table keeps its contents through a core reset, so every input of its macro must come through
logic from registers without an asynchronous reset or set, from constants, or from the ports
named in ALLOWED_PORTS. Usage:

    table_port_check.py rtl RTL_DIR WORK            the RTL, elaborated by Yosys
    table_port_check.py netlist NETLIST WORK LIB... a gate netlist, with the Liberty of its cells

Each mode also runs once on a planted fault (a register on the port given the core reset) and
fails unless that is reported.
"""
import json
import os
import subprocess
import sys

MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
INSTANCE = "u_table"
CLOCK_PINS = {"A_CLK", "A_BIST_CLK"}
ALLOWED_PORTS = {"scan_en"}
RTL_FILES = ["vsi_pkg.sv", "vsi_sram_64x64.sv", "vsi_sram_512x64.sv", "vsi_sram_1024x64.sv",
             "vsi_sram_256x32.sv", "vsi_clock_gate.sv", "vsi_sync.sv", "vsi_reset_sync.sv"]
PLAIN_REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_REGISTERS = {"$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe", "$sr", "$dlatch",
                   "$adlatch", "$dlatchsr"}
ASYNC_PINS = {"RESET_B": "1", "SET_B": "1"}
TIE_HIGH = "sg13g2_tiehi"


def run_yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"table port: FAIL (Yosys stopped, see {log})")


def load_rtl(rtl_dir, work):
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    models = " ".join(f"{sram}/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("64x64", "512x64", "1024x64", "256x32"))
    names = sorted(os.listdir(rtl_dir))
    files = [os.path.join(rtl_dir, name) for name in RTL_FILES]
    files += [os.path.join(rtl_dir, name) for name in names if name.endswith(".sv") and name not in RTL_FILES]
    stub = os.path.join(work, "clock_gate_stub.v")
    with open(stub, "w") as handle:
        handle.write("module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);\nendmodule\n")
    out = os.path.join(work, "rtl.json")
    run_yosys(f"read_verilog -lib -DFUNCTIONAL {models} {stub}; read_slang {' '.join(files)} --top vsi_top; "
              f"hierarchy -top vsi_top; proc; flatten; opt_clean; write_json {out}", os.path.join(work, "rtl.log"))
    return out


def load_netlist(netlist, libs, work):
    out = os.path.join(work, "netlist.json")
    reads = "; ".join(f"read_liberty -lib {lib}" for lib in libs)
    run_yosys(f"{reads}; read_verilog {netlist}; hierarchy -top vsi_top; setattr -mod -unset keep_hierarchy; flatten; write_json {out}",
              os.path.join(work, "netlist.log"))
    return out


def cell_kind(cell):
    kind = cell["type"]
    if kind in PLAIN_REGISTERS:
        return "register"
    if kind in ASYNC_REGISTERS:
        return "async"
    if kind.startswith("$"):
        return "logic"
    if kind.startswith("sg13g2_") and ("df" in kind or kind.startswith("sg13g2_dl")):
        return "library register"
    if kind.startswith("sg13g2_"):
        return "logic"
    return "macro"


def check(path, plant):
    with open(path) as handle:
        design = json.load(handle)["modules"]["vsi_top"]
    cells = design["cells"]
    driver = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for bit in bits:
                    driver[bit] = (name, pin)
    ports = {}
    for name, port in design["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                ports[bit] = name

    table = [name for name, cell in cells.items() if cell["type"] == MACRO and INSTANCE in name]
    if len(table) != 1:
        sys.exit(f"table port: FAIL (found {len(table)} instances of {MACRO} named *{INSTANCE}*)")
    macro = cells[table[0]]

    # A register of the RTL is planted by its type, one of the netlist by the reset net of another.
    reset_bits = None
    if plant:
        for cell in cells.values():
            bits = cell["connections"].get("RESET_B")
            if bits and not all(is_high(bit, cells, driver) for bit in bits):
                reset_bits = bits
                break

    queue = [bit for pin, bits in macro["connections"].items()
             if pin not in CLOCK_PINS and macro["port_directions"].get(pin) == "input" for bit in bits]
    seen = set()
    registers = set()
    bad = []
    reached_ports = set()
    planted = None
    while queue:
        bit = queue.pop()
        if bit in seen or isinstance(bit, str):
            continue
        seen.add(bit)
        if bit in ports:
            reached_ports.add(ports[bit])
            continue
        if bit not in driver:
            bad.append(f"undriven net bit {bit}")
            continue
        name, _ = driver[bit]
        cell = cells[name]
        kind = cell_kind(cell)
        if plant and planted is None and kind in ("register", "library register"):
            planted = name
            if kind == "register":
                cell["type"] = "$adff"
            elif reset_bits is None:
                sys.exit("table port: FAIL (no asynchronous reset net found to plant)")
            else:
                cell["connections"]["RESET_B"] = reset_bits
            kind = cell_kind(cell)
        if kind == "logic":
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    queue.extend(bits)
        elif kind == "register":
            registers.add(name)
        elif kind == "async":
            registers.add(name)
            bad.append(f"{name} ({cell['type']}) has an asynchronous reset or set")
        elif kind == "library register":
            registers.add(name)
            for pin, active in ASYNC_PINS.items():
                bits = cell["connections"].get(pin, [])
                if not all(is_high(pin_bit, cells, driver) for pin_bit in bits):
                    bad.append(f"{name} ({cell['type']}) has {pin} on a net that is not tied high")
        else:
            bad.append(f"{name} ({cell['type']}) drives the port and is neither logic nor a register")
    for port in sorted(reached_ports - ALLOWED_PORTS):
        bad.append(f"input port {port} reaches the port through logic")
    return table[0], registers, reached_ports, bad, planted


def is_high(bit, cells, driver):
    if bit == "1":
        return True
    if bit in driver:
        return cells[driver[bit][0]]["type"] == TIE_HIGH
    return False


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("rtl", "netlist"):
        sys.exit(__doc__)
    mode, source, work = sys.argv[1:4]
    os.makedirs(work, exist_ok=True)
    path = load_rtl(source, work) if mode == "rtl" else load_netlist(source, sys.argv[4:], work)

    macro, registers, reached_ports, bad, _ = check(path, False)
    print(f"table port ({mode}, {source}): {macro}, {len(registers)} registers and ports "
          f"{' '.join(sorted(reached_ports)) or 'none'} reach its inputs, {len(bad)} faults")
    for line in bad[:20]:
        print(f"  {line}")

    _, _, _, planted_bad, planted = check(path, True)
    print(f"planted: {planted} given an asynchronous reset, {len(planted_bad)} faults reported")
    status = 0
    if planted is None or not any(planted in line for line in planted_bad):
        print("table port: FAIL (the planted register was not reported)")
        status = 1
    if not registers:
        print("table port: FAIL (no register reaches the port, so the trace did not run)")
        status = 1
    if bad:
        print(f"table port: FAIL ({len(bad)} faults)")
        status = 1
    if status == 0:
        print("table port: PASS")
    sys.exit(status)


if __name__ == "__main__":
    main()
