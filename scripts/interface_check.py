#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys
import tempfile

LEVELS = ("attribute_cache", "attribute_slice")
SCAN_PORTS = ("scan_en", "scan_in", "scan_out", "test_mode")
DIRECTIONS = {"input": "in", "output": "out", "inout": "inout"}

# Each level read as synthesis reads it (flow/synth.tcl): its settings' design and black boxes,
# the kit's sequential and memory views for the cells that the wrappers instantiate.
PORTS_TCL = """yosys -import
source flow/platform.tcl
source flow/settings/$::env(LEVEL).tcl
foreach lib [concat [lsearch -all -inline [cell_libs SS $primary_vt] *_SEQ_*] [memory_libs]] {
  read_liberty -lib $lib
}
set slang_args [list -D SYNTHESIS --top $design --threads 1]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design
write_json $::env(JSON)
"""

mismatches = []

def mismatch(text):
    mismatches.append(text)
    print(f"MISMATCH {text}")

def fail(text):
    print(f"FAIL  {text}")
    print("INTERFACE FAIL: the check could not run")
    sys.exit(2)

def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        fail(f"{path}: missing")

# RTL PORTS
def rtl_ports(level, files, work):
    json_path = os.path.join(work, f"{level}.json")
    tcl = os.path.join(work, "ports.tcl")
    with open(tcl, "w") as handle:
        handle.write(PORTS_TCL)
    env = dict(os.environ, LEVEL=level, RTL_FILES=" ".join(files), JSON=json_path)
    try:
        run = subprocess.run(["yosys", "-c", tcl], env=env, capture_output=True, text=True)
    except OSError as error:
        fail(f"yosys: {error}")
    if run.returncode != 0 or not os.path.exists(json_path):
        errors = [line for line in (run.stdout + run.stderr).splitlines() if "error" in line.lower()]
        for line in errors[:10]:
            print(f"  {line}")
        fail(f"{level}: yosys failed (exit {run.returncode})")
    module = json.load(open(json_path))["modules"].get(level)
    if module is None:
        fail(f"{level}: no such module in the yosys output")
    return {name: (DIRECTIONS[port["direction"]], len(port["bits"])) for name, port in module["ports"].items()}

# DOCUMENT TABLES
# A simple table: a border, header cells, a border, rows, a border. A row whose first cell is
# empty continues the row above it.
BORDER = re.compile(r"^=+( +=+)+\s*$")
TITLE_RULE = re.compile(r"^-{3,}\s*$")

def cells(line, spans, number):
    for (_, end), (start, _) in zip(spans, spans[1:]):
        if line[end:start].strip():
            fail(f"line {number}: text across a column boundary: {line.strip()}")
    bounds = [start for start, _ in spans] + [None]
    return [line[bounds[i]:bounds[i + 1]].strip() for i in range(len(spans))]

def document_tables(lines):
    tables = []
    level = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and TITLE_RULE.match(lines[index + 1]) and line.strip():
            named = re.findall(r"``(\w+)``", line)
            level = named[0] if named and named[0] in LEVELS else None
        if not BORDER.match(line):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", line)]
        start = index + 1
        borders = [i for i in range(start, len(lines)) if BORDER.match(lines[i])][:2]
        if len(borders) < 2 or borders[0] != start + 1:
            fail(f"line {start}: table without a one-line header and a closing border")
        header = cells(lines[start], spans, start + 1)
        rows = []
        for number in range(borders[0] + 1, borders[1]):
            if not lines[number].strip():
                continue
            row = cells(lines[number], spans, number + 1)
            if row[0]:
                rows.append([number + 1, row])
            elif rows and not any(row[1:-1]):
                rows[-1][1][-1] += " " + row[-1]
            else:
                fail(f"line {number + 1}: unparsed table row: {lines[number].strip()}")
        tables.append((level, header, rows, start))
        index = borders[1] + 1
    return tables

def document_ports(rows, level):
    ports = {}
    for number, (names, direction, width, description) in rows:
        names = [name.strip() for name in names.split(",")]
        directions = direction.split("/")
        if not all(re.fullmatch(r"[a-z_][a-z0-9_]*", name) for name in names) \
                or not all(value in ("in", "out", "inout") for value in directions) \
                or len(directions) not in (1, len(names)) or not width.isdigit():
            fail(f"line {number}: unparsed port row: {', '.join(names)} {direction} {width}")
        if len(directions) == 1:
            directions = directions * len(names)
        # A row of several ports gives each the width, or the sum of widths that its description
        # lists in parentheses, one per port, in order.
        widths = [int(width)] * len(names)
        listed = [int(value) for value in re.findall(r"\((\d+)\)", description)]
        if len(names) > 1 and len(listed) == len(names):
            if sum(listed) != int(width):
                mismatch(f"{level} line {number}: widths {listed} of {', '.join(names)} add up to {sum(listed)}, not {width}")
            widths = listed
        for name, port_direction, port_width in zip(names, directions, widths):
            if name in ports:
                mismatch(f"{level} port {name}: documented twice")
            ports[name] = (port_direction, port_width)
    return ports

def document_registers(rows):
    registers = {}
    for number, (address, name, access, description) in rows:
        if not re.fullmatch(r"0x[0-9A-Fa-f]+", address) or not re.fullmatch(r"[A-Z][A-Z0-9_]*", name) \
                or access not in ("RO", "RW", "mixed"):
            fail(f"line {number}: unparsed register row: {address} {name} {access}")
        fields = [(int(low if low else high), int(high), field)
                  for high, low, field in re.findall(r"\bbits? (\d+)(?::(\d+))? ``(\w+)``", description)]
        constant = re.search(r"\b\d+'h([0-9A-Fa-f]+)\b", description)
        top = re.search(r"\b0 to (\d+)\b", description)
        if name in registers:
            mismatch(f"register {name}: documented twice")
        registers[name] = {"address": int(address, 16), "access": access, "fields": fields,
                           "constant": int(constant.group(1), 16) if constant else None,
                           "range": int(top.group(1)) if top else None, "line": number}
    return registers

# RTL REGISTER BLOCK
# The block compares the ring's address with ADDRESS_ constants: a case over them gives the read
# value, and an if on write_strobe and one of them gives each write.
def rtl_registers(path):
    text = read(path)
    addresses = {name: int(value, 16) for name, value in
                 re.findall(r"localparam logic \[\d+:0\] ADDRESS_(\w+)\s*=\s*\d+'h([0-9A-Fa-f]+);", text)}
    constants = {name: (int(width) + 1, int(value, 16)) for width, name, value in
                 re.findall(r"localparam logic \[(\d+):0\] (\w+)\s*=\s*\d+'h([0-9A-Fa-f]+);", text)}
    widths = {name: int(high) + 1 if high else 1 for high, name in
              re.findall(r"^\s*(?:input|output)?\s*logic\s+(?:\[(\d+):0\]\s+)?(\w+)\s*[,;]?\s*(?://.*)?$", text, re.M)}
    if not addresses or "read_value" not in widths:
        fail(f"{path}: no ADDRESS_ constants or no read_value")

    def term(value):
        value = value.strip()
        literal = re.fullmatch(r"(\d+)'([dhb])([0-9A-Fa-f_]+)", value)
        if literal:
            return int(literal.group(1)), int(literal.group(3), {"d": 10, "h": 16, "b": 2}[literal.group(2)]), None
        if value in constants:
            return constants[value][0], constants[value][1], None
        if value in widths:
            return widths[value], None, value
        if re.fullmatch(r"\w+\[\d+\]", value) or re.fullmatch(r"[\w\s']+(==|!=|<=|>=|<|>)[\w\s']+", value):
            return 1, None, None
        fail(f"{path}: unparsed read value term: {value}")

    body = re.search(r"case \(access_address\)\n(.*?)\n\s*endcase", text, re.S)
    if not body:
        fail(f"{path}: no case over access_address")
    reads = {}
    for line in body.group(1).splitlines():
        item = re.fullmatch(r"\s*(ADDRESS_(\w+)|default):\s*read_value\s*=\s*(.+);\s*", line)
        if not item:
            fail(f"{path}: unparsed read case line: {line.strip()}")
        concatenation = re.fullmatch(r"\{(.*)\}", item.group(3).strip())
        terms = [term(value) for value in (concatenation.group(1).split(",") if concatenation else [item.group(3)])]
        bits = []
        low = sum(width for width, _, _ in terms)
        for width, constant, name in terms:
            low -= width
            bits.append((low, low + width - 1, constant, name))
        reads[item.group(2) or "default"] = bits

    writes = {}
    decodes = re.findall(r"if \(write_strobe && access_address == ADDRESS_(\w+)([^)]*)\) begin\s*\n\s*(\w+) <= ([^;]+);", text)
    if len(decodes) != text.count("access_address == ADDRESS_"):
        fail(f"{path}: unparsed write decode")
    for name, _, target, value in decodes:
        writes.setdefault(name, []).append("access_write_data" in value)
    return addresses, reads, writes, widths["read_value"]

def compare_registers(document, text, path):
    addresses, reads, writes, width = rtl_registers(path)
    stated = re.search(r"All registers are (\d+) bits", text)
    if not stated:
        mismatch("registers: the document does not give the register width")
    elif int(stated.group(1)) != width:
        mismatch(f"registers: {stated.group(1)} bits in the document, read_value is {width} bits in the RTL")
    if "Unlisted addresses read zero" in text and [bit[2] for bit in reads.get("default", [])] != [0]:
        mismatch("registers: unlisted addresses read zero in the document, not in the RTL's default read")
    matched = set()
    for name, register in document.items():
        address = register["address"]
        found = [rtl for rtl, value in addresses.items() if value == address]
        if not found:
            mismatch(f"register {name}: address 0x{address:02X} in the document, not decoded in the RTL")
            continue
        rtl = found[0]
        matched.add(rtl)
        if name != rtl and not name.startswith(rtl + "_"):
            mismatch(f"register {name}: 0x{address:02X} is ADDRESS_{rtl} in the RTL")
        bits = reads.get(rtl)
        if bits is None:
            mismatch(f"register {name}: ADDRESS_{rtl} is not in the RTL's read case")
            continue
        total = sum(high - low + 1 for low, high, _, _ in bits)
        if total != width:
            mismatch(f"register {name}: the RTL reads {total} bits, not {width}")
        values = [(low, high, label) for low, high, constant, label in bits if constant is None]
        extra = [constant for _, _, constant, _ in bits if constant]
        if register["fields"]:
            for low, high, field in register["fields"]:
                at = [label for start, end, label in values if (start, end) == (low, high)]
                if not at:
                    mismatch(f"register {name}: field {field} at bits {high}:{low} in the document, not read there in the RTL")
                elif at[0] and re.sub(r"_q$", "", at[0]) != field:
                    mismatch(f"register {name}: field {field} at bits {high}:{low} reads {at[0]} in the RTL")
            listed = {(low, high) for low, high, _ in register["fields"]}
            for low, high, label in values:
                if (low, high) not in listed:
                    mismatch(f"register {name}: the RTL reads {label or 'a value'} at bits {high}:{low}, not in the document")
        elif register["constant"] is not None:
            if values or [constant for _, _, constant, _ in bits] != [register["constant"]]:
                mismatch(f"register {name}: value {register['constant']:#x} in the document, not the RTL's read value")
            extra = []
        elif register["range"] is not None:
            if len(values) != 1 or values[0][0] != 0 or values[0][1] + 1 < register["range"].bit_length():
                mismatch(f"register {name}: 0 to {register['range']} in the document does not fit the bits that the RTL reads")
        elif [(low, high) for low, high, _ in values] != [(0, width - 1)]:
            mismatch(f"register {name}: a whole {width}-bit value in the document, not in the RTL's read value")
        if extra:
            mismatch(f"register {name}: the RTL reads constant bits that are not zero")
        stores = writes.get(rtl, [])
        if register["access"] == "RW" and not any(stores):
            mismatch(f"register {name}: RW in the document, the RTL stores no write data")
        if register["access"] == "RO" and any(stores):
            mismatch(f"register {name}: RO in the document, the RTL stores write data")
        if register["access"] == "mixed" and not stores:
            mismatch(f"register {name}: mixed in the document, the RTL decodes no write")
    for rtl, address in sorted(addresses.items(), key=lambda item: item[1]):
        if rtl not in matched:
            mismatch(f"register ADDRESS_{rtl}: 0x{address:02X} decoded in the RTL, not in the document")
    return len(addresses)

# COMPARISON
def main():
    if len(sys.argv) != 2:
        fail("usage: interface_check.py DOCUMENT, with RTL_attribute_slice and RTL_attribute_cache set")
    path = sys.argv[1]
    text = read(path)
    files = {}
    for level in LEVELS:
        files[level] = os.environ.get(f"RTL_{level}", "").split()
        if not files[level]:
            fail(f"RTL_{level} is not set")
        for name in files[level]:
            read(name)
    print(f"interface_check: compares the ports of {' and '.join(LEVELS)} from yosys (read_slang -D SYNTHESIS, "
          "the level's black boxes) with the document's port tables: name, direction and width")
    print("interface_check: compares the register block's ADDRESS_ constants, read case and write decodes with "
          "the document's register table: address, name (the same, or its start at an underscore, "
          "as RFCOMMIT for RFCOMMIT_COUNT), the register width, the bits of listed fields and their names where "
          "the RTL reads a named flop or input, a listed value, a range 0 to N, other bits zero, RW (stores write data), RO (stores none), "
          "mixed (decodes a write) and unlisted addresses reading zero")
    print("interface_check: descriptions, bit-field tables of the data buses, the ring header and behaviour "
          "are not compared")

    tables = document_tables(text.splitlines())
    ports = {level: {} for level in LEVELS}
    registers = None
    other = 0
    for level, header, rows, start in tables:
        if header == ["port", "dir", "width", "description"]:
            if level is None:
                fail(f"line {start}: port table outside a level's section")
            for name, value in document_ports(rows, level).items():
                if name in ports[level]:
                    mismatch(f"{level} port {name}: documented twice")
                ports[level][name] = value
        elif header == ["address", "name", "access", "description"]:
            if registers is not None:
                fail(f"line {start}: a second register table")
            registers = document_registers(rows)
        else:
            other += 1
    if registers is None:
        fail(f"{path}: no register table")

    with tempfile.TemporaryDirectory() as work:
        rtl = {level: rtl_ports(level, files[level], work) for level in LEVELS}
    for level in LEVELS:
        if not ports[level]:
            fail(f"{path}: no port table for {level}")
        for name, (direction, width) in rtl[level].items():
            if name not in ports[level]:
                mismatch(f"{level} port {name}: in the RTL, not in the document")
                continue
            documented = ports[level][name]
            if documented[0] != direction:
                mismatch(f"{level} port {name}: direction {direction} in the RTL, {documented[0]} in the document")
            if documented[1] != width:
                mismatch(f"{level} port {name}: width {width} in the RTL, {documented[1]} in the document")
        for name in ports[level]:
            if name not in rtl[level]:
                mismatch(f"{level} port {name}: in the document, not in the RTL")
        # Scan ports are declared in the RTL and are compared like any other port.
        declared = [name for name in SCAN_PORTS if name in rtl[level]]
        documented = [name for name in SCAN_PORTS if name in ports[level]]
        print(f"interface_check: {level} scan ports in the RTL: {' '.join(declared) or 'none'}; "
              f"in the document: {' '.join(documented) or 'none'}")

    csr = [name for name in files["attribute_cache"] if re.search(r"^module csr_block\b", read(name), re.M)]
    if len(csr) != 1:
        fail("no single file of RTL_attribute_cache declares csr_block")
    count = compare_registers(registers, text, csr[0])

    summary = (f"{len(rtl['attribute_cache'])} top ports, {len(rtl['attribute_slice'])} slice ports, "
               f"{len(registers)} documented registers against {count} decoded, {other} other tables not compared")
    if mismatches:
        print(f"INTERFACE FAIL: mismatches {len(mismatches)}; {summary}")
        sys.exit(1)
    print(f"INTERFACE PASS: {summary}")

main()
