import re
import sys

binding_path, added_path = sys.argv[1], sys.argv[2]
with open(binding_path) as stream:
    binding = stream.read().split("\n")
with open(added_path) as stream:
    added = stream.read().split("\n")
name = binding_path.rsplit("/", 1)[-1]


def fail(message):
    print(f"view pair {name}: FAIL ({message})")
    sys.exit(1)


if len(binding) != len(added):
    fail(f"{len(binding)} lines against {len(added)} in {added_path}")

# Lines may differ only in the library comment and in the values of the delay and transition
# tables of clock-to-output arcs.
kinds = {"comment": 0, "delay": 0, "transition": 0}
pin = ""
timing_type = ""
table = ""
for number, (left, right) in enumerate(zip(binding, added), start=1):
    found = re.match(r'^\s*pin\("([^"]+)"\)', left)
    if found:
        pin = found.group(1)
    if re.match(r"^\s*timing\(\) \{$", left):
        timing_type = ""
    found = re.match(r"^\s*timing_type : (\S+);", left)
    if found:
        timing_type = found.group(1)
    found = re.match(r"^\s*(\w+)\(\w+\) \{$", left)
    if found:
        table = found.group(1)
    if left == right:
        continue
    if re.match(r'^\s*comment\s*:\s*".*";$', left) and re.match(r'^\s*comment\s*:\s*".*";$', right):
        kinds["comment"] += 1
        continue
    both_values = re.match(r"^\s*values\(", left) and re.match(r"^\s*values\(", right)
    if both_values and timing_type == "rising_edge" and table in ("cell_rise", "cell_fall"):
        kinds["delay"] += 1
        continue
    if both_values and timing_type == "rising_edge" and table in ("rise_transition", "fall_transition"):
        kinds["transition"] += 1
        continue
    fail(f"line {number} differs outside the clock-to-output tables (pin {pin}, {timing_type or 'no timing'}, "
         f"{table or 'no table'})")

if kinds["comment"] != 1:
    fail(f"{kinds['comment']} differing comments, expected one")
print(f"view pair {name}: {len(binding)} lines, differing only in the comment, {kinds['delay']} delay tables "
      f"and {kinds['transition']} transition tables")
