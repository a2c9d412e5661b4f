import argparse
import sys
from pathlib import Path

WIRE_WIDTH = 0.2
LENGTH = 2.0


def fail(message):
    print(f"chip-trial plant: FAIL ({message})")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Close one reserved Metal5 track in a copy of the block's LEF.")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("tracks", type=Path, help="net and height of every reserved track, from the good trial")
    parser.add_argument("net")
    parser.add_argument("x", type=float, help="west end of the obstruction in the block, um")
    arguments = parser.parse_args()

    heights = {}
    for path in (arguments.source, arguments.tracks):
        if not path.exists():
            fail(f"no file {path}")
    for line in arguments.tracks.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            heights[words[0]] = float(words[1])
    if arguments.net not in heights:
        fail(f"{arguments.net} is not a track net of {arguments.tracks}")
    y = heights[arguments.net]

    # The rectangle goes first under the Metal5 layer of the macro's obstruction.
    lines = arguments.source.read_text().splitlines()
    in_obstruction = False
    planted = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            break
        elif in_obstruction and words == ["LAYER", "Metal5", ";"]:
            planted = index + 1
            break
    if planted is None:
        fail(f"no Metal5 obstruction in {arguments.source}")
    rectangle = (f"      RECT {arguments.x:.3f} {y - WIRE_WIDTH / 2:.3f} "
                 f"{arguments.x + LENGTH:.3f} {y + WIRE_WIDTH / 2:.3f} ;")
    lines.insert(planted, rectangle)
    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    arguments.target.write_text("\n".join(lines) + "\n")
    print(f"chip-trial plant: {arguments.net} closed at y {y:.3f} um by{rectangle.split('RECT')[1].rstrip(' ;')}"
          f" in {arguments.target}")


if __name__ == "__main__":
    main()
