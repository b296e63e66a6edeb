#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

DESIGN = "pincer_fft"
CLOCK = "clk_core"
CORNERS = ["ss", "ff", "tt"]
SLOW, FAST = "ss", "ff"
FAST_RATIO_MAX = 0.95            # FF clock-to-output over SS, every clocked output
SIDES = {"west", "north", "east", "south"}
SUPPLY = "supply"


class ViewError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise ViewError(f"{path.name} is missing")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise ViewError(f"{path.name} is empty")
    return text


# LIBERTY
# A group is (name, arguments, attributes, children); attributes keep every
# value of a name in order.
NEWLINE = object()
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def tokens(text, name):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise ViewError(f"{name}: can't parse Liberty at offset {position}")
        word = match.group()
        position = match.end()
        if word.isspace():
            if "\n" in word:
                found.append(NEWLINE)
        elif word.startswith("/*") or word == "\\\n":
            continue
        else:
            found.append(word[1:-1] if word.startswith('"') else word)
    return found


# A simple attribute ends at its semicolon or, as some writers leave it, at the
# end of its line.
def parse_group(words, index, name, top=False):
    children = []
    attributes = {}
    while index < len(words):
        word = words[index]
        if word is NEWLINE or word == ";":
            index += 1
            continue
        if word == "}":
            if top:
                raise ViewError(f"{name}: unmatched '}}'")
            return attributes, children, index + 1
        following = words[index + 1] if index + 1 < len(words) else None
        if following == ":":
            end = index + 2
            while end < len(words) and words[end] not in (";", "}") and words[end] is not NEWLINE:
                end += 1
            attributes.setdefault(word, []).append(" ".join(words[index + 2:end]))
            index = end
        elif following == "(":
            end = index + 2
            while end < len(words) and words[end] != ")":
                end += 1
            if end >= len(words):
                raise ViewError(f"{name}: unclosed '(' after {word}")
            arguments = [value for value in words[index + 2:end] if value != "," and value is not NEWLINE]
            index = end + 1
            while index < len(words) and words[index] is NEWLINE:
                index += 1
            if index < len(words) and words[index] == "{":
                group_attributes, group_children, index = parse_group(words, index + 1, name)
                children.append((word, arguments, group_attributes, group_children))
            else:
                attributes.setdefault(word, []).append(" ".join(arguments))
        else:
            raise ViewError(f"{name}: unexpected Liberty word {word!r}")
    if not top:
        raise ViewError(f"{name}: Liberty ends inside a group")
    return attributes, children, index


def parse_liberty(text, name):
    attributes, children, index = parse_group(tokens(text, name), 0, name, top=True)
    if len(children) != 1 or children[0][0] != "library" or attributes:
        raise ViewError(f"{name}: no single library group")
    return children[0]


def first(attributes, key):
    values = attributes.get(key)
    return values[0].strip('"') if values else None


def bus_bits(library, bus, name):
    type_name = first(bus[2], "bus_type")
    for child in library[3]:
        if child[0] == "type" and child[1] and child[1][0] == type_name:
            low = int(first(child[2], "bit_to"))
            high = int(first(child[2], "bit_from"))
            step = 1 if high >= low else -1
            return [f"{bus[1][0]}[{bit}]" for bit in range(low, high + step, step)]
    raise ViewError(f"{name}: bus {bus[1][0]} has no type {type_name}")


# Ports with direction and the clock-to-output delay of each output at the
# lightest load, taken from the first value of its rising cell_rise table.
def liberty_model(path):
    name = path.name
    library = parse_liberty(read_text(path), name)
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [DESIGN]]
    if len(cells) != 1:
        raise ViewError(f"{name}: no cell named {DESIGN}")
    cell = cells[0]
    ports = {}
    clock_pins = set()
    clock_to_output = {}

    def add_pin(pin, direction):
        pin_name = pin[1][0]
        pin_direction = first(pin[2], "direction") or direction
        if pin_direction is None:
            raise ViewError(f"{name}: pin {pin_name} has no direction")
        ports[pin_name] = pin_direction
        if first(pin[2], "clock") == "true":
            clock_pins.add(pin_name)
        for arc in pin[3]:
            if arc[0] != "timing" or first(arc[2], "timing_type") != "rising_edge":
                continue
            if first(arc[2], "related_pin") != CLOCK:
                continue
            for table in arc[3]:
                if table[0] == "cell_rise":
                    values = first(table[2], "values")
                    if values is None:
                        raise ViewError(f"{name}: {pin_name} has a cell_rise table without values")
                    clock_to_output[pin_name] = float(values.split(",")[0].strip('" '))

    for child in cell[3]:
        if child[0] == "pg_pin":
            ports[child[1][0]] = SUPPLY
        elif child[0] == "pin":
            add_pin(child, None)
        elif child[0] == "bus":
            direction = first(child[2], "direction")
            for bit in bus_bits(library, child, name):
                ports[bit] = direction
            for member in child[3]:
                if member[0] == "pin":
                    add_pin(member, direction)
    if CLOCK not in ports:
        raise ViewError(f"{name}: no clock pin {CLOCK}")
    if CLOCK not in clock_pins:
        raise ViewError(f"{name}: {CLOCK} is not marked as a clock")
    return ports, clock_to_output


# LEF
def lef_pins(path):
    text = read_text(path)
    match = re.search(rf"^\s*MACRO\s+{DESIGN}\s*$(.*?)^\s*END\s+{DESIGN}\s*$", text, re.M | re.S)
    if match is None:
        raise ViewError(f"{path.name}: no macro named {DESIGN}")
    body = match.group(1)
    if not re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+[\d.]+\s*;", body, re.M):
        raise ViewError(f"{path.name}: the macro has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        if pin.group(1) != pin.group(3):
            raise ViewError(f"{path.name}: PIN {pin.group(1)} ends as {pin.group(3)}")
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin.group(2), re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            pins[pin.group(1)] = SUPPLY
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin.group(2), re.M)
        if direction is None:
            raise ViewError(f"{path.name}: PIN {pin.group(1)} has no DIRECTION")
        if "LAYER" not in pin.group(2):
            raise ViewError(f"{path.name}: PIN {pin.group(1)} has no shape")
        pins[pin.group(1)] = direction.group(1).lower()
    if not any(direction != SUPPLY for direction in pins.values()):
        raise ViewError(f"{path.name}: the macro has no signal pins")
    return pins


# NETLIST
def netlist_ports(path):
    text = read_text(path)
    match = re.search(rf"^\s*module\s+{DESIGN}\s*\((.*?)^\s*endmodule", text, re.M | re.S)
    if match is None:
        raise ViewError(f"{path.name}: no module named {DESIGN}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
    for found in declaration.finditer(match.group(1)):
        direction, high, low, names = found.groups()
        for port in (name.strip() for name in names.split(",")):
            if high is None:
                ports[port] = direction
                continue
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{port}[{bit}]"] = direction
    if not ports:
        raise ViewError(f"{path.name}: module {DESIGN} declares no ports")
    return ports


# PIN ORDER
PIN_LINE = re.compile(r"^(\S+) (input|output|inout) (\S+) (M\d+) (-?\d+\.\d+) (-?\d+\.\d+)$")


def pin_order(path):
    pins = {}
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        match = PIN_LINE.match(line)
        if match is None:
            raise ViewError(f"{path.name}: can't parse: {line}")
        if match[3] not in SIDES:
            raise ViewError(f"{path.name}: {match[1]} is on no side ({match[3]})")
        if match[1] in pins:
            raise ViewError(f"{path.name}: {match[1]} is listed twice")
        pins[match[1]] = match[2]
    return pins


def compare(reference, reference_name, other, other_name):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    problems = []
    if missing:
        problems.append(f"{other_name} lacks {len(missing)} pins of {reference_name} ({', '.join(missing[:5])})")
    if extra:
        problems.append(f"{other_name} has {len(extra)} pins not in {reference_name} ({', '.join(extra[:5])})")
    for pin in sorted(set(reference) & set(other)):
        if reference[pin] != other[pin] and SUPPLY not in (reference[pin], other[pin]):
            problems.append(f"{pin} is {reference[pin]} in {reference_name} but {other[pin]} in {other_name}")
            break
    return problems


def check(views, corners):
    problems = []
    lines = []

    def attempt(function, *arguments):
        try:
            return function(*arguments)
        except ViewError as error:
            problems.append(str(error))
        except (ValueError, IndexError, TypeError) as error:
            problems.append(f"{arguments[0].name}: can't read ({error})")
        return None

    # PLAIN FILES
    gds = views / f"{DESIGN}.gds"
    if not gds.is_file():
        problems.append(f"{gds.name} is missing")
    else:
        with gds.open("rb") as stream:
            header = stream.read(4)
        if not header:
            problems.append(f"{gds.name} is empty")
        elif header != b"\x00\x06\x00\x02":
            problems.append(f"{gds.name} does not start with a GDSII header")
    sdc = attempt(read_text, views / f"{DESIGN}.sdc")
    if sdc is not None and not re.search(rf"create_clock\b.*\b{CLOCK}\b", sdc):
        problems.append(f"{DESIGN}.sdc does not create {CLOCK}")
    for corner in corners:
        spef = attempt(read_text, views / f"{DESIGN}_{corner}.spef")
        if spef is not None and not re.search(rf'^\*DESIGN\s+"{DESIGN}"', spef, re.M):
            problems.append(f"{DESIGN}_{corner}.spef has no *DESIGN \"{DESIGN}\" line")

    # MODEL CONSTRAINTS
    # Every SDC copy that the models read must be free of set_driving_cell, and
    # the func mode must still hold scan and test off.
    copies = sorted(views.glob("*_model.sdc"))
    if not copies:
        problems.append("no model SDC copy")
    for copy in copies:
        text = attempt(read_text, copy)
        if text is not None and "set_driving_cell" in text:
            problems.append(f"{copy.name} still has set_driving_cell")
    model_sdc = attempt(read_text, views / f"{DESIGN}_model.sdc")
    if model_sdc is not None:
        for port in ("scan_en", "test_mode"):
            if not re.search(rf"^\s*set_case_analysis\s+0\s+\[get_ports\s+\{{?{port}\}}?\]", model_sdc, re.M):
                problems.append(f"{DESIGN}_model.sdc does not hold {port} at 0")

    # PORT LISTS
    lef = attempt(lef_pins, views / f"{DESIGN}.lef")
    others = {}
    netlist = attempt(netlist_ports, views / f"{DESIGN}.v")
    if netlist is not None:
        others[f"{DESIGN}.v"] = netlist
    netlist_pg = attempt(read_text, views / f"{DESIGN}_pg.v")
    if netlist_pg is not None and not re.search(rf"^\s*module\s+{DESIGN}\b", netlist_pg, re.M):
        problems.append(f"{DESIGN}_pg.v has no module named {DESIGN}")
    pins = attempt(pin_order, views / f"{DESIGN}_pins.txt")
    if pins is not None:
        others[f"{DESIGN}_pins.txt"] = pins
    models = {}
    for corner in corners:
        name = f"{DESIGN}_{corner}.lib"
        model = attempt(liberty_model, views / name)
        if model is None:
            continue
        models[corner] = model
        others[name] = model[0]
        lines.append(f"{name}: {len(model[0])} ports, {len(model[1])} clock-to-output arcs")
    # The models list the supply pins, as pg_pin or as plain pins, while the
    # netlist and the pin order leave them out.
    if lef is not None:
        signals = {pin: direction for pin, direction in lef.items() if direction != SUPPLY}
        lines.append(f"{DESIGN}.lef: {len(signals)} signal pins, {len(lef) - len(signals)} supply pins")
        for name, ports in others.items():
            reference = lef if name.endswith(".lib") else signals
            problems.extend(compare(reference, f"{DESIGN}.lef", ports, name))

    # CORNER SEPARATION
    # With both corners in one session the FF model took the SS clock-to-output
    # delays, to within a few ps. Separate sessions gave FF between 51% and 79%
    # of SS on the placed database, so an FF arc above 95% means mixed corners.
    if SLOW in models and FAST in models:
        slow, fast = models[SLOW][1], models[FAST][1]
        common = sorted(pin for pin in set(slow) & set(fast) if slow[pin] > 0)
        if not common:
            problems.append(f"no output has a clock-to-output arc from {CLOCK} in both {SLOW} and {FAST}")
        close = [pin for pin in common if fast[pin] > FAST_RATIO_MAX * slow[pin]]
        if close:
            pin = close[0]
            problems.append(f"{len(close)} of {len(common)} outputs are not faster at {FAST} than at {SLOW}"
                            f" by {100 * (1 - FAST_RATIO_MAX):.0f}% ({pin}: {fast[pin]:.2f} ps against"
                            f" {slow[pin]:.2f} ps)")
        elif common:
            pin = common[0]
            lines.append(f"clock-to-output {pin}: {slow[pin]:.2f} ps at {SLOW}, {fast[pin]:.2f} ps at {FAST}")
    elif SLOW in corners and FAST in corners:
        problems.append(f"can't compare {SLOW} and {FAST}: a model is unreadable")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of the block.")
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    arguments = parser.parse_args()
    if not arguments.views.is_dir():
        print(f"check_views: FAIL {arguments.views} is not a folder")
        return 1
    if SLOW not in arguments.corners or FAST not in arguments.corners:
        print(f"check_views: FAIL the corners must include {SLOW} and {FAST}")
        return 1
    lines, problems = check(arguments.views, arguments.corners)
    for line in lines:
        print(line)
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"check_views: {'PASS' if not problems else f'FAIL, {len(problems)} problem(s)'}")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
