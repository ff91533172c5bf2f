#!/usr/bin/env python3
# ==============================================================================
# sensor_ir.py
# Static IR drop at the sensor supply pins
# ==============================================================================

import csv
import os
import sys

LIMIT_PCT = 1.0
# Supply of the typical corner, at which the sign-off IR run is made
SUPPLY_V = 0.7
SENSOR = "u_thermal_sensor"


def rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def voltage_column(header):
    for name in header:
        if "volt" in name.lower():
            return name
    sys.exit(f"no voltage column in {header}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sensor_ir.py IR_FOLDER REPORT")
    folder, report = sys.argv[1], sys.argv[2]
    lines = []
    failed = False

    for net in ("VDD", "VSS"):
        path = os.path.join(folder, f"{net}.voltage.csv")
        if not os.path.exists(path):
            lines.append(f"FAIL sensor_ir_{net.lower():<8} {path} is missing")
            failed = True
            continue
        table = rows(path)
        if not table:
            lines.append(f"FAIL sensor_ir_{net.lower():<8} {path} is empty")
            failed = True
            continue
        column = voltage_column(table[0].keys())
        sensor = [float(row[column]) for row in table if any(SENSOR in str(value) for value in row.values())]
        if not sensor:
            lines.append(f"FAIL sensor_ir_{net.lower():<8} no {SENSOR} pin in {path}")
            failed = True
            continue
        if net == "VDD":
            drop = 100.0 * (SUPPLY_V - min(sensor)) / SUPPLY_V
        else:
            drop = 100.0 * max(sensor) / SUPPLY_V
        status = "PASS" if drop <= LIMIT_PCT else "FAIL"
        failed |= status == "FAIL"
        lines.append(f"{status} sensor_ir_{net.lower():<8} {drop:.3f}% of {SUPPLY_V:.3f} V at the sensor pins (limit {LIMIT_PCT}%)")

    text = "\n".join(lines)
    print(text)
    os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
    with open(report, "w") as handle:
        handle.write(text + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
