import argparse
import csv
import os
import subprocess
import sys
import tomllib

# partition power from run partition-7, strip power from run top-11 (470.8 mW in all, less eight
# partitions at partition-4's 55.2 mW)
PARTITION_MW = 55.345
STRIP_MW = 29.2
SUPPLY_V = 0.7


def write_sources(toml_path, path):
    with open(toml_path, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    with open(path, "w") as stream:
        stream.write("net\tlayer\tx\ty\n")
        for net, points in sources.items():
            for layer, x, y in points:
                stream.write(f"{net}\t{layer}\t{x}\t{y}\n")
    return {net: len(points) for net, points in sources.items()}


def worst(path, net):
    rows = list(csv.DictReader(open(path)))
    if not rows:
        raise SystemExit(f"{path}: no voltages")
    ground = net == "VSS"
    drops = [(float(row["Voltage"]) if ground else SUPPLY_V - float(row["Voltage"]), row) for row in rows]
    drop, row = max(drops, key=lambda pair: pair[0])
    return drop, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("out")
    parser.add_argument("--toml", default="signoff/conntrack_top.toml")
    parser.add_argument("--pins", default="build/ir_estimate/pin_currents.tsv")
    parser.add_argument("--lumped", action="store_true")
    parser.add_argument("--nets", default="VDD_TRK VSS VDD")
    parser.add_argument("--partition-mw", type=float, default=PARTITION_MW)
    parser.add_argument("--strip-mw", type=float, default=STRIP_MW)
    parser.add_argument("--limit", type=float, default=1.6)
    args = parser.parse_args()

    # estimate in OpenROAD, not sign-off
    os.makedirs(args.out, exist_ok=True)
    sources = os.path.join(args.out, "sources.tsv")
    counts = write_sources(args.toml, sources)
    environment = dict(os.environ, ODB=args.odb, OUT=args.out, NETS=args.nets, SOURCES=sources,
                       PIN_CURRENTS=args.pins, PARTITION_MW=str(args.partition_mw),
                       STRIP_MW=str(args.strip_mw), SUPPLY_V=str(SUPPLY_V), LUMPED="1" if args.lumped else "0")
    log = os.path.join(args.out, "estimate.log")
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "2", "-exit",
                                 os.environ.get("ESTIMATE_TCL", "scripts/top_ir_estimate.tcl")], env=environment, stdout=stream, stderr=subprocess.STDOUT)

    text = open(log).read()
    if result.returncode or "Error" in text:
        sys.stdout.write(text[-3000:])
        raise SystemExit(f"the estimate failed; see {log}")
    for line in text.splitlines():
        if line.startswith("estimate:") or "PSM-007" in line:
            print(line)

    # worst drop of each net
    failed = []
    for net in args.nets.split():
        drop, row = worst(os.path.join(args.out, f"{net}.voltage.csv"), net)
        share = 100 * drop / SUPPLY_V
        if share > args.limit:
            failed.append(net)
        print(f"{net:8s} {share:5.2f}% {1e3 * drop:6.2f} mV at {row['Instance']} "
              f"({float(row['X location']):.1f}, {float(row['Y location']):.1f}), {counts.get(net, 0)} source points, "
              f"{'FAIL' if share > args.limit else 'pass'} against {args.limit}%")
    if failed:
        raise SystemExit(f"estimate: {', '.join(failed)} over {args.limit}%")


if __name__ == "__main__":
    main()
