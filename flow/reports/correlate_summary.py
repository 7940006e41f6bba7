"""Tables of estimated against extracted figures, from the reports of flow/reports/correlate.tcl and layer_fit.py.

Usage: python3 flow/reports/correlate_summary.py REPORT_DIR [ENDPOINTS]
"""
import csv
import statistics
import sys
from pathlib import Path

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
report_dir = Path(sys.argv[1])
endpoint_count = int(sys.argv[2]) if len(sys.argv) > 2 else 200

endpoints = sorted(csv.DictReader(open(report_dir / "correlate_endpoints.csv")), key=lambda row: float(row["extracted_ns"]))
endpoints = endpoints[:endpoint_count]
if len(endpoints) < endpoint_count:
    sys.exit(f"correlate_summary: {len(endpoints)} endpoints, {endpoint_count} expected")
nets = {row["net"]: row for row in csv.DictReader(open(report_dir / "correlate_nets.csv"))}
lengths = {row["net"]: row for row in csv.DictReader(open(report_dir / "layer_lengths.csv"))}


def gap(rows, estimate):
    return [float(row[estimate]) - float(row["extracted_ns"]) for row in rows]


print(f"Worst {endpoint_count} endpoints on extraction, slow corner")
print(f"{'estimate':16} {'worst est':>10} {'worst ext':>10} {'median gap':>11} {'largest gap':>12} {'within 0.15':>12}")
for estimate in ("placement_ns", "global_route_ns"):
    gaps = gap(endpoints, estimate)
    print(f"{estimate[:-3]:16} {min(float(row[estimate]) for row in endpoints):10.3f} "
          f"{float(endpoints[0]['extracted_ns']):10.3f} {statistics.median(gaps):11.3f} "
          f"{max(gaps, key=abs):12.3f} {sum(abs(value) <= 0.15 for value in gaps):12d}")

path_nets = set()
for row in endpoints:
    path_nets.update(row["nets"].split())


def net_class(name, row):
    total = sum(float(lengths[name][layer]) for layer in LAYERS) if name in lengths else 0.0
    if "source" in name and "operand_stage" in name:
        return "forwarding select"
    if total > 500:
        return "over 500 um"
    if total > 100:
        return "100 to 500 um"
    return "under 100 um"


print()
print(f"Nets on those paths, capacitance (pF), extracted over estimate")
print(f"{'class':18} {'nets':>5} {'extracted':>10} {'placement':>10} {'global rt':>10} {'ext/pl':>7} {'ext/grt':>8}")
classes = {}
for name in path_nets:
    if name not in nets:
        continue
    classes.setdefault(net_class(name, nets[name]), []).append(nets[name])
for name, rows in sorted(classes.items()):
    extracted = sum(float(row["extracted_pf"]) for row in rows)
    placement = sum(float(row["placement_pf"]) for row in rows)
    routed = sum(float(row["global_route_pf"]) for row in rows)
    print(f"{name:18} {len(rows):5d} {extracted:10.3f} {placement:10.3f} {routed:10.3f} "
          f"{extracted / placement:7.2f} {extracted / routed:8.2f}")

print()
print("Layers of those nets, detailed route (um)")
print(f"{'layer':8} {'length':>10}")
for layer in LAYERS:
    total = sum(float(lengths[name][layer]) for name in path_nets if name in lengths)
    print(f"{layer:8} {total:10.0f}")
