#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# approved_cells.py
# Approved cell list and don't-use list from the kit
# ----------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
LOGIC_FLAVOURS = ("L", "R", "SL")

TOKEN = re.compile(r'"[^"\\]*(?:\\.[^"\\]*)*"|/\*.*?\*/|[{}]', re.S)
GROUP_NAME = re.compile(r'[A-Za-z_][\w.]*$')
ICG = "clock_gating_integrated_cell"

SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class KitError(Exception):
    pass


def fail(message):
    print(f"approved_cells: error: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty reading

def read_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt", errors="strict") as handle:
                return handle.read()
        return path.read_text()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise KitError(f"{path}: cannot read: {error}")


def group_header(text, position, path):
    """The group type and name ahead of the '{' at position."""
    close = text.rfind(")", 0, position)
    opening = text.rfind("(", 0, close) if close >= 0 else -1
    words = GROUP_NAME.search(text[max(0, opening - 80):opening].rstrip()) if opening >= 0 else None
    if words is None or text[close + 1:position].strip(" \t\r\n\\"):
        line = text.count("\n", 0, position) + 1
        raise KitError(f"{path}:{line}: '{{' without a group header")
    return words.group(), text[opening + 1:close].strip().strip('"').strip()


def parse_liberty(path):
    """Return {cell: kind} with kind 'sequential' or 'combinational'."""
    text = read_text(path)
    depth = 0
    library = None
    cell = None
    cells = {}
    spans = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == "{":
            kind, name = group_header(text, match.start(), path)
            if depth == 0:
                if kind != "library" or library is not None:
                    raise KitError(f"{path}: group '{kind}' outside a library")
                library = name
            elif depth == 1 and kind == "cell":
                if not name:
                    raise KitError(f"{path}: cell without a name")
                if name in cells:
                    raise KitError(f"{path}: cell {name} defined twice")
                cell = name
                cells[cell] = "combinational"
                spans.append([match.start(), None, cell])
            elif depth >= 2 and cell is not None and kind in SEQUENTIAL_GROUPS:
                cells[cell] = "sequential"
            depth += 1
        elif token == "}":
            depth -= 1
            if depth < 0:
                line = text.count("\n", 0, match.start()) + 1
                raise KitError(f"{path}:{line}: unbalanced '}}'")
            if depth == 1 and cell is not None:
                spans[-1][1] = match.end()
                cell = None
    if library is None:
        raise KitError(f"{path}: no library group")
    if depth != 0:
        raise KitError(f"{path}: {depth} group(s) left open at the end")

    # Clock gates carry an attribute rather than a state group.
    position = text.find(ICG)
    while position >= 0:
        owner = [name for begin, end, name in spans if begin < position < end]
        if not owner:
            raise KitError(f"{path}: {ICG} outside a cell")
        cells[owner[0]] = "sequential"
        position = text.find(ICG, position + len(ICG))
    return cells


# LEF reading

def parse_lef(path):
    """Return {macro: class} for every MACRO in a cell LEF."""
    macros = {}
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            if len(words) < 2:
                raise KitError(f"{path}:{number}: MACRO without a name")
            current = words[1]
            macros[current] = None
        elif words[0] == "CLASS" and current is not None and macros[current] is None:
            macros[current] = " ".join(w for w in words[1:] if w != ";")
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            if macros[current] is None:
                raise KitError(f"{path}:{number}: macro {current} has no CLASS")
            current = None
    if current is not None:
        raise KitError(f"{path}: macro {current} not closed")
    return macros


def flavour_of(name):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", name)
    return match.group(1) if match else None


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


# Rules

SPEC_RULES = [
    ("xp33", "one-third drive (xp33)",
     lambda name, info: "xp33" in name),
    ("slvt_sequential", "SLVT flop, latch or clock gate",
     lambda name, info: info["flavour"] == "SL" and info["kind"] == "sequential"),
]

FLOW_RULES = [
    ("flavour", "SRAM threshold flavour, outside the LVT, RVT and SLVT sets",
     lambda name, info: info["flavour"] not in LOGIC_FLAVOURS),
    ("no_liberty", "logic cell with a LEF and no Liberty view",
     lambda name, info: info["kind"] == "lef_only"),
    ("multibit", "multi-bit flop with placeholder views and no scan twin",
     lambda name, info: re.search(r"V[24]X", name) is not None),
    ("no_scan_twin", "flop with Q output and no scan twin (SDFH and SDFL have QN only)",
     lambda name, info: re.match(r"DFF[HL]Qx4_", name) is not None),
]


def collect(lib_dir, lef_dir):
    if not lib_dir.is_dir():
        raise KitError(f"Liberty directory {lib_dir} does not exist")
    libs = sorted(p for p in lib_dir.iterdir()
                  if p.name.startswith("asap7sc7p5t_") and re.search(r"\.lib(\.gz)?$", p.name))
    if not libs:
        raise KitError(f"Liberty directory {lib_dir} holds no asap7sc7p5t_*.lib file")
    if not lef_dir.is_dir():
        raise KitError(f"LEF directory {lef_dir} does not exist")
    lefs = sorted(p for p in lef_dir.glob("asap7sc7p5t_*.lef"))
    if not lefs:
        raise KitError(f"LEF directory {lef_dir} holds no asap7sc7p5t_*.lef file")

    cells = {}
    inputs = []
    with ProcessPoolExecutor(max_workers=min(8, os.cpu_count() or 1)) as pool:
        parsed = list(pool.map(parse_liberty, libs))
    for path, found in zip(libs, parsed):
        if not found:
            raise KitError(f"{path}: no cell found")
        inputs.append((path, digest(path), len(found)))
        for name, kind in found.items():
            flavour = flavour_of(name)
            if flavour is None:
                raise KitError(f"{path}: cell {name} has no flavour suffix")
            previous = cells.get(name)
            if previous and previous["kind"] != kind:
                raise KitError(f"{name}: {kind} in {path.name}, {previous['kind']} elsewhere")
            cells.setdefault(name, {"flavour": flavour, "kind": kind, "libs": set()})
            cells[name]["libs"].add(path.name)

    for path in lefs:
        found = parse_lef(path)
        inputs.append((path, digest(path), len(found)))
        for name, lef_class in found.items():
            if name in cells:
                continue
            flavour = flavour_of(name)
            if flavour is None:
                raise KitError(f"{path}: macro {name} has no flavour suffix")
            if lef_class in ("CORE WELLTAP", "CORE SPACER"):
                kind = "physical"
            else:
                kind = "lef_only"
            cells[name] = {"flavour": flavour, "kind": kind, "libs": {path.name}}

    if not cells:
        raise KitError("no cell found in the kit")
    return cells, inputs


def apply_rules(cells):
    removed = {}
    counts = {}
    for group, rules in (("specification", SPEC_RULES), ("flow", FLOW_RULES)):
        for key, reason, test in rules:
            hits = sorted(name for name, info in cells.items() if test(name, info))
            if not hits:
                raise KitError(f"rule '{key}' ({reason}) removes no cell")
            counts[key] = (group, reason, len(hits))
            for name in hits:
                removed.setdefault(name, (group, key))
    approved = sorted(name for name in cells if name not in removed)
    return approved, removed, counts


# Output

def banner(name, description):
    rule = "# " + "-" * 76
    return f"{rule}\n# {name}\n# {description}\n{rule}\n"


def write(path, text):
    path.write_text(text)
    print(f"approved_cells: wrote {path}")


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser(description="Approved cell list from the ASAP7 kit")
    parser.add_argument("--lib-dir", type=Path, default=platform / "lib" / "NLDM")
    parser.add_argument("--lef-dir", type=Path, default=platform / "lef")
    parser.add_argument("--out-dir", type=Path, default=Path("flow/cells"))
    args = parser.parse_args()

    try:
        cells, inputs = collect(args.lib_dir, args.lef_dir)
        approved, removed, counts = apply_rules(cells)
    except KitError as error:
        fail(str(error))

    if not approved:
        fail("no cell is left approved")
    args.out_dir.mkdir(parents=True, exist_ok=True)
    generated = "Generated by scripts/approved_cells.py; do not edit"

    # approved list
    lines = [banner("approved_cells.txt", "Approved cells. " + generated)]
    for name in approved:
        kind = cells[name]["kind"]
        lines.append(f"{name:<36} {kind}\n")
    write(args.out_dir / "approved_cells.txt", "".join(lines))

    # don't-use list
    lines = [banner("dont_use.txt", "Cells the flow must not use. " + generated)]
    for group in ("specification", "flow"):
        lines.append(f"\n# {group.capitalize()} rules\n")
        for key, (rule_group, reason, _) in counts.items():
            if rule_group != group:
                continue
            names = sorted(n for n, (g, k) in removed.items() if k == key)
            lines.append(f"\n# {key}: {reason}\n")
            lines.extend(f"{name}\n" for name in names)
    write(args.out_dir / "dont_use.txt", "".join(lines))

    # run record
    lines = [banner("approved_cells.rec", "Record of the cell list run. " + generated)]
    lines.append("\nInputs\n")
    root = args.lib_dir.parent.parent
    for path, sha, count in inputs:
        try:
            shown = path.relative_to(root)
        except ValueError:
            shown = path
        lines.append(f"  {str(shown):<58} {count:>4} cells  sha256 {sha}\n")
    lines.append("\nRules (a cell counts under every rule that matches it, and is listed under the first)\n")
    for key, (group, reason, count) in counts.items():
        first = sum(1 for g, k in removed.values() if k == key)
        lines.append(f"  {group:<14} {key:<16} {count:>4} matched {first:>4} listed  {reason}\n")
    by_kind = {}
    for name in approved:
        by_kind[cells[name]["kind"]] = by_kind.get(cells[name]["kind"], 0) + 1
    lines.append("\nTotals\n")
    lines.append(f"  cells in the kit     {len(cells):>5}\n")
    lines.append(f"  approved             {len(approved):>5}\n")
    for kind in sorted(by_kind):
        lines.append(f"    {kind:<18} {by_kind[kind]:>5}\n")
    for flavour in LOGIC_FLAVOURS:
        count = sum(1 for n in approved if cells[n]["flavour"] == flavour)
        lines.append(f"    {FLAVOURS[flavour]:<18} {count:>5}\n")
    lines.append(f"  on the don't-use list {len(removed):>4}\n")
    write(args.out_dir / "approved_cells.rec", "".join(lines))


if __name__ == "__main__":
    main()
