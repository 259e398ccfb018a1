"""Summary of scripts/wire_correlation.tcl: capacitance and resistance per um of Steiner length.

Usage: wire_correlation.py DIR SPEF SIGNAL_C SIGNAL_R CLOCK_C CLOCK_R
The four figures are the estimate's, in fF/um and ohm/um, with which the
placement dump was made.
"""
import re
import statistics
import sys

folder, spef_path = sys.argv[1], sys.argv[2]
signal_c, signal_r, clock_c, clock_r = (float(value) for value in sys.argv[3:7])


def read_nets(name):
    nets = {}
    with open(f"{folder}/{name}") as lines:
        for line in lines:
            net, kind, wire, _pins = line.split()
            nets[net] = (kind, float(wire) * 1e15)
    return nets


def read_spef_resistance(path):
    names, resistance = {}, {}
    section, net = None, None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                net = names.get(line.split()[1], line.split()[1])
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    resistance[net] += float(fields[3])
    return resistance


def read_endpoints(name):
    slacks, group = {}, None
    with open(f"{folder}/{name}") as lines:
        for line in lines:
            heading = re.match(r"max_delay/setup group (\S+)", line)
            if heading:
                group = heading.group(1)
                continue
            fields = line.split()
            if group == "core_clk" and len(fields) >= 5 and fields[-1] in ("(MET)", "(VIOLATED)"):
                slacks[fields[0]] = float(fields[-2])
    return slacks


estimated = read_nets("nets_placement.txt")
extracted = read_nets("nets_extracted.txt")
resistance = read_spef_resistance(spef_path)
if not estimated or not extracted or not resistance:
    sys.exit("wire correlation: FAIL, a dump or the SPEF is empty")

classes = {}
for net, (kind, wire) in estimated.items():
    if net not in extracted or wire < 0.05:
        continue
    kind = "clock" if kind == "CLOCK" else "signal"
    length = wire / (clock_c if kind == "clock" else signal_c)
    band = "short" if length < 20 else "mid" if length < 80 else "long"
    row = (length, wire, extracted[net][1], resistance.get(net))
    classes.setdefault((kind, band), []).append(row)
    classes.setdefault((kind, "all"), []).append(row)

print("class          nets  mean um  C est  C ext fF/um  ratio  R ext ohm/um")
for (kind, band), rows in sorted(classes.items()):
    length = sum(row[0] for row in rows)
    with_r = [row for row in rows if row[3] is not None]
    r_ext = sum(row[3] for row in with_r) / sum(row[0] for row in with_r) if with_r else float("nan")
    c_est = sum(row[1] for row in rows) / length
    c_ext = sum(row[2] for row in rows) / length
    print(f"{kind:6} {band:5} {len(rows):6} {length / len(rows):8.1f} {c_est:6.3f} {c_ext:12.3f} {c_ext / c_est:6.2f} {r_ext:13.1f}")

placed = read_endpoints("ends_placement.txt")
routed = read_endpoints("ends_extracted.txt")
if not placed or not routed:
    sys.exit("wire correlation: FAIL, no core_clk endpoints in a report")
worst = sorted(routed.items(), key=lambda item: item[1])[:200]
shared = [(slack, placed[end]) for end, slack in worst if end in placed]
print(f"worst 200 extracted endpoints: {len(shared)} among the placement's worst {len(placed)}")
if shared:
    differences = [slack - estimate for slack, estimate in shared]
    print(f"extracted less estimated slack on those: mean {statistics.mean(differences):.1f} ps, "
          f"median {statistics.median(differences):.1f}, range {min(differences):.1f} to {max(differences):.1f}")
print(f"worst slack: estimate {min(placed.values()):.1f} ps, extracted {min(routed.values()):.1f} ps")
