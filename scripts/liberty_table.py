#!/usr/bin/env python3
"""Print the model-against-block table of doc/integration.rst from compare.tsv."""

import argparse
import csv
import sys

SHOWN = ["hit_valid", "hit_ready", "subj_data[63]", "subj_ready", "hsp_ready", "hsp_data[0]",
         "s_axi_wdata[0]", "s_axi_rdata[0]", "scan_in[0]", "scan_out[0]"]
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("compare", help="build/views/compare/compare.tsv")
    args = parser.parse_args()
    rows = {}
    with open(args.compare, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[(row["corner"], row["port"], row["check"])] = row
    print(".. list-table::\n   :header-rows: 1\n   :widths: 16 8 10 10 10 10 10 10\n")
    print("   * - Port\n     - Check\n     - ss model\n     - ss block\n     - ss diff.\n"
          "     - ff model\n     - ff block\n     - ff diff.")
    for port in SHOWN:
        checks = [check for (corner, name, check) in rows if corner == CORNERS[0] and name == port]
        if not checks:
            sys.exit(f"{args.compare} has no figures for {port}")
        for check in checks:
            cells = []
            for corner in CORNERS:
                row = rows.get((corner, port, check))
                if row is None:
                    sys.exit(f"{args.compare} has no {check} of {port} at {corner}")
                cells += [f"{float(row[key]):.3f}" for key in ("model", "signoff", "difference")]
            print(f"   * - ``{port}``\n     - {check}")
            for cell in cells:
                print(f"     - {cell}")


if __name__ == "__main__":
    main()
