import argparse
import csv
import re
import sys
from pathlib import Path


def supply_pins(lef_path):
    """Supply pins of the macro's LEF, with their use and layers."""
    pins = {}
    name = None
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            pins[name] = {"use": words[1], "layers": set()}
        elif name in pins and words[:1] == ["LAYER"]:
            pins[name]["layers"].add(words[1])
    return pins


def solver_supply(log_path):
    match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log_path.read_text())
    return float(match.group(1)) if match else None


def fail(message):
    print(f"phy supply ir: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--ir-dir", required=True, help="the ir folder of the top's sign-off run")
parser.add_argument("--lef", required=True)
parser.add_argument("--instance", required=True)
parser.add_argument("--supply", type=float, required=True, help="volts")
parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# PINS
pins = supply_pins(arguments.lef)
if not pins:
    fail(f"{arguments.lef} gives no supply pin")

# VOLTAGES
# The solver writes one voltage for each instance terminal on the net that its file
# is named after.
ir_dir = Path(arguments.ir_dir)
voltage_files = sorted(ir_dir.glob("*.voltage.csv")) if ir_dir.is_dir() else []
if not voltage_files:
    fail(f"no IR output in {ir_dir}; the top's sign-off run has not written it")

voltages = {}
for voltage_file in voltage_files:
    net = voltage_file.name[: -len(".voltage.csv")]
    with voltage_file.open(newline="") as handle:
        for row in csv.DictReader(handle):
            if row["Instance"].replace("\\", "") == arguments.instance:
                voltages[row["Terminal"]] = (net, float(row["Voltage"]))

# The solver's own report of a power net, where the run kept it, must use the same supply.
for pin, (net, voltage) in voltages.items():
    log = ir_dir / f"{net}.log"
    if pins.get(pin, {}).get("use") == "POWER" and log.exists():
        used = solver_supply(log)
        if used is None or abs(used - arguments.supply) > 0.001:
            fail(f"{log} gives a supply of {used} V, not {arguments.supply} V")

# DROP AT EACH PIN
lines = []
failed = False
for pin, info in sorted(pins.items()):
    layers = ", ".join(sorted(info["layers"]))
    if pin not in voltages:
        lines.append(f"phy supply ir: {arguments.instance}/{pin} ({layers}) has no voltage in {ir_dir}, FAIL")
        failed = True
        continue
    net, voltage = voltages[pin]
    drop = arguments.supply - voltage if info["use"] == "POWER" else voltage
    percent = 100.0 * drop / arguments.supply
    verdict = "FAIL" if percent > arguments.limit or drop < 0.0 else "PASS"
    failed = failed or verdict == "FAIL"
    lines.append(
        f"phy supply ir: {arguments.instance}/{pin} ({layers}, net {net}) {percent:.3f}% "
        f"({1000.0 * drop:.2f} mV of {arguments.supply:.2f} V), at most {arguments.limit:g}%, {verdict}"
    )

Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
