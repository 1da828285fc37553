#!/usr/bin/env python3
# ============================================================================
# center_shell.py : top level with the center brought out
# ============================================================================
# usage: tb/center_shell.py [--check] [--out FILE]

import argparse
import difflib
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "rtl/vlsu.sv"
CENTER = "rtl/vlsu_center.sv"
SHELL = "tb/vlsu_center_shell.sv"
MODULE = "vlsu_center_shell"
PREFIX = "center_"
RULE = "// " + "=" * 76


def fail(message):
    sys.exit(f"FAIL center_shell.py: {message}")


def without_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: " " * len(match[0]), text, flags=re.S)


def closing(text, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail(f"no closing parenthesis after offset {start}")


# ============================================================================
# Center ports
# ============================================================================

def center_ports(text):
    """[(direction, type, name)] in the order of the port list."""
    code = without_comments(text)
    header = re.search(r"\bmodule\s+vlsu_center\s*\(", code)
    if not header:
        fail(f"{CENTER}: no module vlsu_center")
    body = code[header.end():closing(code, header.end() - 1)]

    ports = []
    for piece in body.split(","):
        match = re.fullmatch(r"\s*(input|output)\s+(logic\s*(?:\[[^\]]+\]\s*)*)(\w+)\s*", piece)
        if not match:
            fail(f"{CENTER}: port declaration not understood: {' '.join(piece.split())!r}")
        ports.append((match[1], " ".join(match[2].split()), match[3]))
    return ports


# ============================================================================
# Center instance in the top level
# ============================================================================

def center_instance(text):
    """(first, last) offsets of the instance's lines and {port: expression}."""
    code = without_comments(text)
    found = list(re.finditer(r"^[ \t]*vlsu_center\s+u_center\s*\(", code, re.M))
    if len(found) != 1:
        fail(f"{TOP}: {len(found)} instances vlsu_center u_center, expected one")
    start = found[0].start()
    end = closing(code, found[0].end() - 1)
    semicolon = re.match(r"\s*;[ \t]*\n", code[end + 1:])
    if not semicolon:
        fail(f"{TOP}: u_center does not end with ');' and a new line")

    connections = {}
    body = code[found[0].end():end]
    position = 0
    while True:
        port = re.compile(r"\s*\.(\w+)\s*\(").match(body, position)
        if not port:
            break
        stop = closing(body, port.end() - 1)
        name, expression = port[1], " ".join(body[port.end():stop].split())
        if name in connections or not expression:
            fail(f"{TOP}: port {name} of u_center connected twice or left open")
        connections[name] = expression
        position = stop + 1
        comma = re.compile(r"\s*,").match(body, position)
        if not comma:
            break
        position = comma.end()
    if body[position:].strip():
        fail(f"{TOP}: u_center connection not understood: {body[position:].strip()[:60]!r}")
    return start, end + 1 + semicolon.end(), connections


# ============================================================================
# Shell
# ============================================================================

def shell(top_text, center_text):
    ports = center_ports(center_text)
    first, last, connections = center_instance(top_text)
    names = [name for _, _, name in ports]
    open_ports = sorted(set(names) - set(connections))
    unknown = sorted(set(connections) - set(names))
    if open_ports or unknown:
        fail(f"{TOP}: u_center leaves {open_ports or 'none'} open and connects {unknown or 'none'} unknown")

    # Assignments in place of the instance
    sides = []
    for direction, _, name in ports:
        if direction == "input":
            sides.append((PREFIX + name, connections[name]))
        else:
            sides.append((connections[name], PREFIX + name))
    width = max(len(left) for left, _ in sides)
    assigns = "".join(f"  assign {left:<{width}} = {right};\n" for left, right in sides)
    text = top_text[:first] + assigns + top_text[last:]

    # Ports, each the other way round from the center's
    header = re.search(r"^module\s+vlsu\b", text, re.M)
    if not header:
        fail(f"{TOP}: no module vlsu at the start of a line")
    opening = text.index("(", header.end())
    port_end = closing(without_comments(text), opening)
    if not re.match(r"\n\);", text[port_end - 1:]):
        fail(f"{TOP}: the port list of vlsu does not end with ');' on a line of its own")
    listed = text[opening + 1:port_end - 1].rstrip().split("\n")
    code_lines = [number for number, line in enumerate(listed) if without_comments(line).strip()]
    if not code_lines or "//" in listed[code_lines[-1]] or listed[code_lines[-1]].rstrip().endswith(","):
        fail(f"{TOP}: the last port of vlsu not found")
    listed[code_lines[-1]] += ","

    kinds = [("output" if direction == "input" else "input", kind, name) for direction, kind, name in ports]
    kind_width = max(len(kind) for _, kind, _ in kinds)
    added = [f"  {direction:<6} {kind:<{kind_width}} {PREFIX}{name}" for direction, kind, name in kinds]
    added = [line + "," for line in added[:-1]] + added[-1:]
    listed += ["", "  // Center"] + added
    text = (text[:header.start()] + f"module {MODULE}" + text[header.end():opening + 1] + "\n".join(listed)
            + "\n" + text[port_end:])

    # Banner
    lines = text.split("\n")
    if not (lines[0] == RULE and lines[2] == RULE and lines[1].startswith("// vlsu.sv :")):
        fail(f"{TOP}: the file does not begin with its banner")
    banner = [RULE, f"// {Path(SHELL).name} : vector memory port less its center", RULE, "",
              f"// Generated by {Path(__file__).parent.name}/{Path(__file__).name} from {TOP} and {CENTER}.",
              "// Edit those, not this file, and run the script again."]
    return "\n".join(banner + lines[3:])


def main():
    parser = argparse.ArgumentParser(description="Writes the top level with the center's ports brought out.")
    parser.add_argument("--check", action="store_true", help="compare the file with a fresh generation")
    parser.add_argument("--out", default=str(ROOT / SHELL), help=f"shell file (default {SHELL})")
    args = parser.parse_args()

    try:
        fresh = shell((ROOT / TOP).read_text(), (ROOT / CENTER).read_text())
    except OSError as error:
        fail(str(error))
    out = Path(args.out)
    shown = out.resolve().relative_to(ROOT) if out.resolve().is_relative_to(ROOT) else out

    if not args.check:
        out.write_text(fresh)
        print(f"wrote {shown}")
        return

    try:
        kept = out.read_text()
    except OSError as error:
        fail(str(error))
    if kept != fresh:
        difference = difflib.unified_diff(kept.splitlines(), fresh.splitlines(), str(shown), "fresh", lineterm="")
        print("\n".join(list(difference)[:40]))
        fail(f"{shown} differs from a fresh generation; run tb/center_shell.py")
    print(f"PASS {shown} matches a fresh generation")


if __name__ == "__main__":
    main()
