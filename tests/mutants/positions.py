import difflib
import re
import sys

# Yosys's source ranges: lines and columns from 1, the last column one past the text.
POSITION = re.compile(r"\$\(call mutant_at,([^:)]+):(\d+)\.(\d+)-(\d+)\.(\d+)\)")


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def line_map(old, new):
    moved = {}
    matcher = difflib.SequenceMatcher(None, old, new, autojunk=False)
    for tag, old_start, old_end, new_start, _ in matcher.get_opcodes():
        if tag == "equal":
            for offset in range(old_end - old_start):
                moved[old_start + offset + 1] = new_start + offset + 1
    return moved


def span_text(lines, first, first_column, last, last_column):
    if last < first or last > len(lines):
        raise SystemExit(f"span {first}-{last} lies outside the file")
    if first == last:
        return lines[first - 1][first_column - 1:last_column - 1]
    text = [lines[first - 1][first_column - 1:]] + lines[first:last - 1] + [lines[last - 1][:last_column - 1]]
    return "\n".join(text)


# A make fragment that moves each position of mutants.mk to its line in the patched copy. A
# position whose lines the patch touched, or whose text moved elsewhere, stops the run.
def main(makefile, frozen_root, patched_root):
    with open(makefile) as handle:
        positions = sorted(set(POSITION.findall(handle.read())))
    if not positions:
        raise SystemExit(f"no mutant_at position in {makefile}")

    failures = 0
    for path, first, first_column, last, last_column in positions:
        first, first_column, last, last_column = map(int, (first, first_column, last, last_column))
        old = read_lines(f"{frozen_root}/{path}")
        new = read_lines(f"{patched_root}/{path}")
        moved = line_map(old, new)
        name = f"{path}:{first}.{first_column}-{last}.{last_column}"
        if any(line not in moved for line in range(first, last + 1)):
            print(f"MUTANT POSITION FAIL: {name}: the patch changes its lines", file=sys.stderr)
            failures += 1
            continue
        new_first, new_last = moved[first], moved[last]
        if new_last - new_first != last - first:
            print(f"MUTANT POSITION FAIL: {name}: the patch splits its lines", file=sys.stderr)
            failures += 1
            continue
        text = span_text(old, first, first_column, last, last_column)
        if not text.strip() or span_text(new, new_first, first_column, new_last, last_column) != text:
            print(f"MUTANT POSITION FAIL: {name}: other text in the patched copy", file=sys.stderr)
            failures += 1
            continue
        print(f"# {text}")
        print(f"position@{path}@{first}.{first_column}-{last}.{last_column} := "
              f"{path}:{new_first}.{first_column}-{new_last}.{last_column}")
        print(f"{name} -> {path}:{new_first}.{first_column}-{new_last}.{last_column}: {text}", file=sys.stderr)
    if failures:
        raise SystemExit(1)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: positions.py MUTANTS_MK FROZEN_ROOT PATCHED_ROOT")
    main(*sys.argv[1:])
