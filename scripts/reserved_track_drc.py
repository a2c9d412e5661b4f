import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/vsi_channel/results/ihp-sg13g2/vsi_channel/base"

RESERVED_PITCH = 2.1
WIRE_WIDTH = 0.2
TOUCH = 0.005  # a marker this close to a reserved wire belongs to it
METAL5_RULE = re.compile(r"^M5|metal5", re.IGNORECASE)


def setting(name, default):
    value = os.environ.get(name, "")
    return value if value else default


def fail(message):
    print(f"reserved-track DRC: FAIL ({message})")
    sys.exit(1)


def metal5_layers(layer_map):
    # The kit's map gives the drawing purpose (NET) and the pin purpose of each layer.
    drawing = pin = None
    for line in layer_map.read_text().splitlines():
        words = line.split()
        if len(words) != 4 or words[0] != "Metal5":
            continue
        purposes = words[1].split(",")
        if "NET" in purposes:
            drawing = (int(words[2]), int(words[3]))
        elif purposes[0] == "PIN":
            pin = (int(words[2]), int(words[3]))
    if drawing is None or pin is None:
        fail(f"no Metal5 drawing and pin purpose in {layer_map}")
    return drawing, pin


def marker_box(text):
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.split(":", 1)[-1])]
    if len(numbers) < 4:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def main():
    source = Path(setting("RULES_GDS", RESULTS / "6_final.gds"))
    work = Path(setting("RULES_DRC_DIR", ROOT / "build/rules/drc"))
    kit = Path(setting("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech"
    # The wires add Metal5 only, so the front end, density and the extra deck (Via4 enclosure and
    # area, which the wires cannot change) stay off by default.
    options = setting("RULES_DRC_OPTIONS", "--no_feol --no_density --disable_extra_rules").split()
    fault = setting("RULES_DRC_FAULT", "0") == "1"
    if not source.exists():
        fail(f"no layout {source}")
    work.mkdir(parents=True, exist_ok=True)

    # COPY WITH RESERVED-TRACK WIRES
    drawing, pin = metal5_layers(kit / "sg13g2.map")
    layout = kdb.Layout()
    layout.read(str(source))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {source}")
    top = tops[0]
    outline = top.dbbox()
    metal5 = layout.layer(*drawing)
    metal5_pin = layout.layer(*pin)
    print(f"layout {source}, top {top.name}, outline {outline}")

    # The deck measures spacing on the drawing purpose only, so pin shapes that the drawing does not
    # cover are copied onto it.
    drawn = kdb.Region(top.begin_shapes_rec(metal5))
    pins = kdb.Region(top.begin_shapes_rec(metal5_pin))
    uncovered = pins - drawn
    print(f"Metal5 {drawing[0]}/{drawing[1]}: {drawn.count()} shapes, pins {pin[0]}/{pin[1]}: "
          f"{pins.count()} shapes, {uncovered.count()} not on the drawing purpose (copied)")
    top.shapes(metal5).insert(uncovered)

    pitch = round(RESERVED_PITCH / layout.dbu)
    first = -(-top.bbox().bottom // pitch)
    last = top.bbox().top // pitch
    tracks = [k * pitch * layout.dbu for k in range(first, last + 1)]
    for y in tracks:
        top.shapes(metal5).insert(kdb.DBox(outline.left, y - WIRE_WIDTH / 2, outline.right, y + WIRE_WIDTH / 2))
    print(f"reserved wires: {len(tracks)}, {WIRE_WIDTH} um wide at y = k x {RESERVED_PITCH} um, "
          f"x {outline.left} to {outline.right} um")

    # A 1 um stub 0.1 um beside the middle wire, which M5.b must find.
    if fault:
        y = tracks[len(tracks) // 2] + WIRE_WIDTH / 2 + 0.1
        x = (outline.left + outline.right) / 2
        top.shapes(metal5).insert(kdb.DBox(x, y, x + 1.0, y + 0.3))
        print(f"fault: Metal5 stub at ({x:.3f} {y:.3f}), 0.1 um from the reserved wire")
    copy = work / f"{top.name}_reserved.gds"
    layout.write(str(copy))

    # KIT DRC
    run_dir = work / "run"
    command = [sys.executable, str(kit / "drc/run_drc.py"), f"--path={copy}", f"--topcell={top.name}",
               f"--run_dir={run_dir}", "--mp=3", "--density_thr=1"] + options
    print("running " + " ".join(command))
    log = work / "run_drc.log"
    with log.open("w") as handle:
        subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, check=False)
    reports = sorted(run_dir.glob(f"{copy.stem}_{top.name}_*.lyrdb"))
    if not reports:
        fail(f"the kit's DRC wrote no result database, see {log}")

    # MARKERS
    def at_wire(box):
        if box is None:
            return False
        xl, yl, xh, yh = box
        for y in tracks:
            if yl <= y + WIRE_WIDTH / 2 + TOUCH and yh >= y - WIRE_WIDTH / 2 - TOUCH:
                return xh >= outline.left and xl <= outline.right
        return False

    totals = {}
    near = {}
    examples = {}
    unparsed = 0
    for report in reports:
        for item in ElementTree.parse(report).getroot().iter("item"):
            rule = (item.findtext("category") or "").strip("'")
            cell = (item.findtext("cell") or "").strip("'")
            totals[rule] = totals.get(rule, 0) + 1
            values = [value.text or "" for value in item.iter("value")]
            boxes = [marker_box(text) for text in values]
            if not values or None in boxes:
                unparsed += 1
                continue
            # Added Metal5 can only break Metal5 rules, so markers of other layers that happen to lie
            # on a track are left in the totals.
            if cell == top.name and METAL5_RULE.search(rule) and any(at_wire(box) for box in boxes):
                near[rule] = near.get(rule, 0) + 1
                examples.setdefault(rule, values[0])

    # SUMMARY
    lines = [f"{'rule':<24} {'markers':>8} {'Metal5 at a reserved wire':>26}"]
    for rule in sorted(totals):
        lines.append(f"{rule:<24} {totals[rule]:>8} {near.get(rule, 0):>26}")
    lines.append(f"{'all':<24} {sum(totals.values()):>8} {sum(near.values()):>26}")
    for rule, text in sorted(examples.items()):
        lines.append(f"  {rule}: {text}")
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"result databases: {', '.join(str(report) for report in reports)}")
    if unparsed:
        fail(f"{unparsed} markers without a readable position")
    if near:
        fail(f"{sum(near.values())} markers at reserved wires")
    print("reserved-track DRC: PASS (no marker at a reserved wire)")


if __name__ == "__main__":
    main()
