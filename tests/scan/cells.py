#!/usr/bin/env python3
import argparse
import sys

import liberty

ZERO = "1'b0"
ONE = "1'b1"


def ports_of(cell):
    directions = liberty.directions(cell)
    pins = cell.pins()
    lines = []
    for name, direction in directions.items():
        if "[" in name or direction not in ("input", "output", "inout"):
            continue
        if pins[name].kind == "bus":
            width = len(liberty.bus_bits(pins[name]))
            lines.append(f"  {direction} [{width - 1}:0] {name};")
        else:
            lines.append(f"  {direction} {name};")
    return [name for name in directions if "[" not in name and name in pins], lines


def storage(cell, delay):
    lines = []
    ff = cell.find("ff")
    latch = cell.find("latch")
    group = (ff or latch)[0]
    state, state_n = group.args
    lines.append(f"  reg {state};")
    lines.append(f"  wire {state_n} = ~{state};")
    clear = group.attrs.get("clear")
    preset = group.attrs.get("preset")
    lines.append(f"  wire clear_active = {liberty.to_verilog(clear) if clear else ZERO};")
    lines.append(f"  wire preset_active = {liberty.to_verilog(preset) if preset else ZERO};")

    # With clear and preset both active the state follows clear_preset_var1 and the
    # inverted output is left as its complement.
    both = ONE if group.attrs.get("clear_preset_var1") == "H" else ZERO
    cleared = f"preset_active ? {both} : {ZERO}" if preset else ZERO

    if ff:
        clock = group.attrs["clocked_on"]
        lines.append(f"  wire clock_edge = {liberty.to_verilog(clock)};")
        lines.append(f"  wire next_state = {liberty.to_verilog(group.attrs['next_state'])};")
        lines.append("  always @(posedge clock_edge or posedge clear_active or posedge preset_active)")
        lines.append("    if (clear_active)")
        lines.append(f"      {state} <= #{delay} {cleared};")
        lines.append("    else if (preset_active)")
        lines.append(f"      {state} <= #{delay} {ONE};")
        lines.append("    else")
        lines.append(f"      {state} <= #{delay} next_state;")
    else:
        lines.append(f"  wire enable = {liberty.to_verilog(group.attrs['enable'])};")
        lines.append(f"  wire data = {liberty.to_verilog(group.attrs['data_in'])};")
        lines.append("  always @*")
        lines.append("    if (clear_active)")
        lines.append(f"      {state} <= #{delay} {cleared};")
        lines.append("    else if (preset_active)")
        lines.append(f"      {state} <= #{delay} {ONE};")
        lines.append("    else if (enable)")
        lines.append(f"      {state} <= #{delay} data;")
    return lines


# The gate's latch opens while the clock is low and its output ANDs the clock, as
# clock_gating_integrated_cell latch_posedge describes. The statetable is not read.
def clock_gate(cell):
    pins = cell.pins()

    def pin_with(attribute):
        found = [name for name, pin in pins.items() if pin.attrs.get(attribute) == "true"]
        return found[0] if found else None

    clock = pin_with("clock_gate_clock_pin")
    enable = pin_with("clock_gate_enable_pin")
    test = pin_with("clock_gate_test_pin")
    output = pin_with("clock_gate_out_pin")
    if not (clock and enable and output):
        raise liberty.ExpressionError(f"{cell.args[0]}: clock gate pins")
    latch_input = f"{enable} | {test}" if test else enable
    return [
        "  reg enable_latched;",
        f"  always @({clock} or {enable}{' or ' + test if test else ''})",
        f"    if (!{clock})",
        f"      enable_latched = {latch_input};",
        f"  assign {output} = {clock} & enable_latched;",
    ]


def model(cell, delay):
    name = cell.args[0]
    order, declarations = ports_of(cell)
    body = []
    kind = cell.attrs.get("clock_gating_integrated_cell", "")
    if kind:
        if not kind.startswith("latch_posedge"):
            raise liberty.ExpressionError(f"{name}: {kind}")
        body = clock_gate(cell)
    else:
        if cell.find("ff") or cell.find("latch"):
            body = storage(cell, delay)
        elif cell.find("statetable"):
            raise liberty.ExpressionError(f"{name}: statetable")
        for pin_name, pin in cell.pins().items():
            if pin.attrs.get("direction") != "output" or "function" not in pin.attrs:
                continue
            expression = liberty.to_verilog(pin.attrs["function"])
            if "three_state" in pin.attrs:
                enable = liberty.to_verilog(pin.attrs["three_state"])
                body.append(f"  assign {pin_name} = {enable} ? 1'bz : {expression};")
            else:
                body.append(f"  assign {pin_name} = {expression};")
    return [f"module {name} ({', '.join(order)});", *declarations, *body, "endmodule", ""]


def main():
    parser = argparse.ArgumentParser(description="Write behavioural Verilog models of Liberty cells.")
    parser.add_argument("--liberty", action="append", required=True)
    # Flop and latch outputs change 100 ps after the edge, so that flops behind clock buffers
    # and gates, which see the same edge some delta cycles later, still take the old value.
    parser.add_argument("--clock-to-q", default="0.1", help="delay of flop and latch outputs in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["`timescale 1ns/10ps", ""]
    skipped = []
    for name, cell in sorted(liberty.cells(args.liberty).items()):
        try:
            lines += model(cell, args.clock_to_q)
        except liberty.ExpressionError as error:
            skipped.append(f"{name} ({error})")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"cells: {lines.count('endmodule')} models written to {args.out}")
    for item in skipped:
        print(f"cells: no model for {item}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
