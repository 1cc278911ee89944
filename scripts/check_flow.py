#!/usr/bin/env python3
import pathlib
import re
import sys

MODES = ["func", "shift"]


def main():
    work, level = pathlib.Path(sys.argv[1]), sys.argv[2]
    reports = work / "reports" / "asap7" / level / "base" / "checks"
    logs = work / "logs" / "asap7" / level / "base"
    faults = []
    notes = []

    def read(path):
        if not path.is_file():
            faults.append(f"{path} is missing, so its check did not run")
            return ""
        return path.read_text(errors="replace")

    for mode in MODES:
        text = read(reports / f"{mode}.unconstrained.rpt")
        endpoints = [line[5:] for line in text.splitlines() if line.startswith("open ")]
        if endpoints:
            shown = ", ".join(endpoints[:10]) + (f" and {len(endpoints) - 10} more" if len(endpoints) > 10 else "")
            faults.append(f"{mode}: {len(endpoints)} unconstrained or unclocked endpoints: {shown}")
        for line in text.splitlines():
            if line.startswith("endpoints behind"):
                notes.append(f"{mode}: {line}")
        log = read(logs / f"place_checks_{mode}.log")
        window = re.search(r"^reading constraints.*?^constraints read", log, re.S | re.M)
        if log and not window:
            faults.append(f"{mode}: the constraints were not read to the end")
        for line in (window.group(0) if window else "").splitlines():
            if re.search(r"\[(WARNING|ERROR) STA-\d+\]|^Error", line):
                faults.append(f"{mode}: {line.strip()}")

    synth = read(logs / "1_synth.log")
    for line in synth[synth.find("\nread_sdc "):].splitlines():
        if re.search(r"\[(WARNING|ERROR) STA-\d+\]", line):
            faults.append(f"flow constraints: {line.strip()}")

    macros = read(reports / "macros.rpt")
    if macros and "macro " not in macros:
        faults.append("macros.rpt lists no macro")
    for line in macros.splitlines():
        if line.startswith("macro ") and not line.endswith(" legal"):
            faults.append(f"illegal {line}")
        if line.startswith("placement ") and line != "placement legal":
            faults.append(line)

    supply = read(reports / "supply.rpt")
    pins = [line.split()[1] for line in supply.splitlines() if line.startswith("unconnected ") and "/" in line]
    if pins:
        faults.append(f"{len(pins)} supply pins are unconnected, first {', '.join(pins[:6])}")
    for line in supply.splitlines():
        if line.startswith("grid ") and not line.endswith(" connected"):
            faults.append(line)

    for note in notes:
        print(f"note: {note}")
    if faults:
        print(f"{level}: {len(faults)} flow check(s) failed")
        for fault in faults:
            print("  " + fault)
        sys.exit(1)
    print(f"{level}: constraints, macros and supplies pass at placement")


if __name__ == "__main__":
    main()
