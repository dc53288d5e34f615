import csv
import sys


def pin_currents(path):
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if header[:7] != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                          "Node1 X location", "Node1 Y location", "Current"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        # the partition's sign-off analysis holds every M6 pin at the supply, so each net's whole
        # current leaves through the M5 to M6 vias
        for row in reader:
            if {row[0], row[3]} != {"M5", "M6"}:
                continue
            upper = 0 if row[0] == "M6" else 3
            rows.append((float(row[upper + 1]), float(row[upper + 2]), abs(float(row[6]))))
    return rows


def main():
    folder, out = sys.argv[1:3]
    with open(out, "w") as stream:
        stream.write("net\tx_um\ty_um\tamps\n")
        for net in ("VDD_TRK", "VSS"):
            rows = pin_currents(f"{folder}/{net}.current.csv")
            if not rows:
                raise SystemExit(f"{folder}/{net}.current.csv: no M5 to M6 via")
            for x, y, amps in rows:
                stream.write(f"{net}\t{x:.4f}\t{y:.4f}\t{amps:.6e}\n")
            print(f"{net}: {len(rows)} vias, {1e3 * sum(row[2] for row in rows):.2f} mA")


if __name__ == "__main__":
    main()
