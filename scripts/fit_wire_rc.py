# Per-layer wire R and C fitted from a routed database and its SPEF
#
# openroad -python scripts/fit_wire_rc.py DATABASE SPEF
#
# Each routed net gives one equation for its total capacitance and one for
# the sum of its resistors: the wire length on each layer times that layer's
# unknown per-um value, plus its via count times one value per via layer.
# A second resistance fit leaves the vias out, so that each layer's figure
# carries its share of them, for estimates that see few vias.
# The fit is done apart for clock nets (names clknet_* and the root clk) and
# for signal nets. Fails when a net of the database is missing from the SPEF
# or when a layer has too little wire to fit.
import re
import sys

import numpy
import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67"]
MIN_WIRE_UM = 2000.0


def wire_lengths(net):
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = dict.fromkeys(CUTS, 0)
    layer, last = None, None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return lengths, vias
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer().getName(), None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2] if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None:
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / 1000.0
            last = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            name = via.getName()
            cut = next((c for c in CUTS if name.upper().startswith(c)), None)
            if cut is None:
                raise SystemExit(f"unknown via {name} on net {net.getName()}")
            vias[cut] += 1
            layer, last = decoder.getLayer().getName(), None


def read_spef(path):
    names, totals = {}, {}
    section, net, resistance = None, None, 0.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                totals[net] = [float(fields[2]), 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3])
    return totals


def fit(rows, values, columns, what):
    matrix = numpy.array(rows)
    used = [index for index, name in enumerate(columns) if matrix[:, index].sum() > 0]
    solution, _, _, _ = numpy.linalg.lstsq(matrix[:, used], numpy.array(values), rcond=None)
    result = dict.fromkeys(columns)
    for index, value in zip(used, solution):
        result[columns[index]] = value
    prediction = matrix[:, used] @ solution
    error = numpy.abs(prediction - values) / numpy.maximum(numpy.array(values), 1e-9)
    print(f"  {what}: {len(values)} nets, median error {100 * numpy.median(error):.1f}%")
    return result


def main():
    database, spef_path = sys.argv[1], sys.argv[2]
    db = odb.read_db(odb.dbDatabase.create(), database)
    block = db.getChip().getBlock()
    totals = read_spef(spef_path)

    groups = {"clock": [], "signal": []}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        name = net.getName().replace("\\", "")
        if name not in totals:
            raise SystemExit(f"net {name} is not in {spef_path}")
        lengths, vias = wire_lengths(net)
        if sum(lengths.values()) == 0:
            continue
        kind = "clock" if name.startswith("clknet") or name == "clk" else "signal"
        groups[kind].append((lengths, vias, totals[name]))

    print("layer   kind    wire_um   R_ohm_per_um   C_fF_per_um   R_with_vias_ohm_per_um")
    for kind, nets in groups.items():
        wire = {layer: sum(n[0][layer] for n in nets) for layer in LAYERS}
        rows = [[n[0][layer] for layer in LAYERS] + [n[1][cut] for cut in CUTS] for n in nets]
        # SPEF capacitance is in pF, resistance in ohm
        capacitance = fit([row[:len(LAYERS)] for row in rows], [1000.0 * n[2][0] for n in nets], LAYERS, "capacitance")
        resistance = fit(rows, [n[2][1] for n in nets], LAYERS + CUTS, "resistance")
        # The estimates see few of the router's vias, so their share is
        # also fitted into the wire's own resistance
        effective = fit([row[:len(LAYERS)] for row in rows], [n[2][1] for n in nets], LAYERS, "resistance, vias in the wire")
        for layer in LAYERS:
            if wire[layer] < MIN_WIRE_UM:
                print(f"{layer:6}  {kind:6} {wire[layer]:9.0f}   (too little wire to fit)")
                continue
            print(f"{layer:6}  {kind:6} {wire[layer]:9.0f}   {resistance[layer]:12.2f}   {capacitance[layer]:11.4f}   {effective[layer]:12.2f}")
        for cut in CUTS:
            if resistance[cut] is not None:
                count = sum(n[1][cut] for n in nets)
                print(f"{cut:6}  {kind:6} {count:9d} cuts  {resistance[cut]:8.2f} ohm per cut")
        length = sum(wire.values())
        print(f"all     {kind:6} {length:9.0f}   {sum(n[2][1] for n in nets) / length:12.2f}   "
              f"{1000.0 * sum(n[2][0] for n in nets) / length:11.4f}   (totals over length)")


main()
