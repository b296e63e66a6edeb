"""Fit capacitance and resistance per micron of each routing layer, and
resistance per via, to the extraction of a routed database. Runs under
`openroad -python`. Reads the routed wires of every signal net from the
database, the wire capacitance that timing read from the SPEF (a table of
flow/rc_correlation.tcl) and the resistors of each net from the SPEF."""
import argparse
import gzip
import re
import sys

import numpy
import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def plain(name):
    return name.replace("\\", "")


def routed_lengths(odb_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    scale = 1.0 / block.getDbUnitsPerMicron()
    table = {}
    codes = odb.dbWireDecoder
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(CUTS, 0)
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        point = None
        op = decoder.next()
        while op != codes.END_DECODE:
            if op in (codes.PATH, codes.JUNCTION, codes.SHORT, codes.VWIRE):
                layer = decoder.getLayer().getName()
                point = None
            elif op in (codes.POINT, codes.POINT_EXT):
                x, y = decoder.getPoint()[:2]
                if point is not None and layer in lengths:
                    lengths[layer] += (abs(x - point[0]) + abs(y - point[1])) * scale
                point = (x, y)
            elif op in (codes.TECH_VIA, codes.VIA):
                via = decoder.getTechVia() if op == codes.TECH_VIA else decoder.getVia()
                bottom = via.getBottomLayer().getName()
                cut = "V" + bottom[1:]
                if cut in vias:
                    vias[cut] += 1
                layer = decoder.getLayer().getName()
            elif op in (codes.ITERM, codes.BTERM, codes.RECT, codes.RULE):
                pass
            else:
                sys.exit(f"unknown wire op {op} in {net.getName()}")
            op = decoder.next()
        table[plain(net.getName())] = (lengths, vias)
    return table


def spef_resistance(path):
    opener = gzip.open if path.endswith(".gz") else open
    names = {}
    resistance = {}
    net = None
    section = None
    with opener(path, "rt") as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*PORTS") and re.match(r"^\*\d+ ", line):
                    key, value = line.split(None, 1)
                    names[key] = plain(value.strip())
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                key = line.split()[1]
                net = names.get(key, plain(key))
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"unread resistor line: {line.strip()}")
                resistance[net] += float(fields[3])
    if not resistance:
        sys.exit(f"{path}: no net read")
    return resistance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--caps", required=True, help="caps_spef.tsv of flow/rc_correlation.tcl")
    parser.add_argument("--placement-caps", help="caps_placement.tsv of flow/rc_correlation.tcl")
    parser.add_argument("--placement-c", type=float, help="signal wire capacitance (fF/um) of that table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    caps = {}
    with open(args.caps) as handle:
        for line in handle:
            name, wire, _pin = line.rstrip("\n").split("\t")
            caps[plain(name)] = float(wire) * 1e15
    routes = routed_lengths(args.odb)
    resistance = spef_resistance(args.spef)
    rows = []
    missing = 0
    for name, (lengths, vias) in routes.items():
        if name not in caps or name not in resistance:
            missing += 1
            continue
        rows.append(([lengths[layer] for layer in LAYERS], [vias[cut] for cut in CUTS], caps[name], resistance[name]))
    print(f"nets with routes: {len(routes)}, fitted: {len(rows)}, without a SPEF or timing entry: {missing}")
    if len(rows) < 1000:
        sys.exit("too few nets to fit")
    lengths = numpy.array([row[0] for row in rows])
    vias = numpy.array([row[1] for row in rows], dtype=float)
    cap = numpy.array([row[2] for row in rows])
    res = numpy.array([row[3] for row in rows])
    total = lengths.sum(axis=0)
    print("routed length per layer (um): " + ", ".join(f"{l} {t:.0f}" for l, t in zip(LAYERS, total)))
    print("vias per cut: " + ", ".join(f"{c} {t:.0f}" for c, t in zip(CUTS, vias.sum(axis=0))))

    used = [index for index, length in enumerate(total) if length > 1000.0]
    design = lengths[:, used]
    c_fit, *_ = numpy.linalg.lstsq(design, cap, rcond=None)
    r_design = numpy.hstack([design, vias])
    r_fit, *_ = numpy.linalg.lstsq(r_design, res, rcond=None)
    c_pred = design @ c_fit
    r_pred = r_design @ r_fit
    with open(args.out, "w") as out:
        out.write("layer\tc_fF_per_um\tr_ohm_per_um\n")
        for position, index in enumerate(used):
            out.write(f"{LAYERS[index]}\t{c_fit[position]:.5f}\t{r_fit[position]:.5f}\n")
        for position, cut in enumerate(CUTS):
            out.write(f"{cut}\t\t{r_fit[len(used) + position]:.5f}\n")
    print(open(args.out).read())
    print(f"capacitance fit: total {cap.sum():.0f} fF, fitted {c_pred.sum():.0f} fF, "
          f"median ratio {numpy.median(cap[cap > 3] / c_pred[cap > 3]):.3f} on nets over 3 fF")
    print(f"resistance fit: total {res.sum():.0f} ohm, fitted {r_pred.sum():.0f} ohm, "
          f"median ratio {numpy.median(res[res > 50] / r_pred[res > 50]):.3f} on nets over 50 ohm")

    # Placement estimates: the Steiner length of each net is its estimated
    # wire capacitance over the signal capacitance per micron of that run.
    if args.placement_caps:
        if not args.placement_c:
            sys.exit("--placement-caps needs --placement-c")
        steiner = {}
        with open(args.placement_caps) as handle:
            for line in handle:
                name, wire, _pin = line.rstrip("\n").split("\t")
                steiner[plain(name)] = float(wire) * 1e15 / args.placement_c
        names = [name for name in routes if name in steiner and name in caps and steiner[name] > 20.0]
        if len(names) < 1000:
            sys.exit("too few nets over 20 um to fit the placement estimate")
        length = numpy.array([steiner[name] for name in names])
        routed = numpy.array([sum(routes[name][0].values()) for name in names])
        cap_long = numpy.array([caps[name] for name in names])
        res_long = numpy.array([resistance[name] for name in names])
        c_signal = (cap_long @ length) / (length @ length)
        r_signal = (res_long @ length) / (length @ length)
        print(f"placement estimate, {len(names)} nets over 20 um of Steiner length: "
              f"routed/Steiner length {routed.sum() / length.sum():.3f}, "
              f"capacitance {c_signal:.4f} fF/um and resistance {r_signal:.2f} ohm/um of Steiner length "
              f"(median ratios {numpy.median(cap_long / length):.4f} and {numpy.median(res_long / length):.2f})")
        with open(args.out, "a") as out:
            out.write(f"signal\t{c_signal:.5f}\t{r_signal:.5f}\n")


main()
