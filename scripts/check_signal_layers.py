#!/usr/bin/env python3
# Shapinsay-FGX signal routing layers

import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}


def main(path):
    print(f"checking the signal routing layers of {path}")
    try:
        stream = open(path)
    except OSError as error:
        print(f"FAIL check_signal_layers: cannot read {path}: {error}")
        return 1

    # Walk the regular nets and note the layer of every routed segment
    in_nets = False
    net = None
    segments = 0
    findings = []
    with stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                in_nets = False
                break
            if not in_nets:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", line):
                segments += 1
                if layer not in ALLOWED:
                    findings.append(f"finding: net {net} is routed on {layer}")
    if segments == 0:
        print("FAIL check_signal_layers: no routed segment found in the NETS section")
        return 1
    for finding in findings[:50]:
        print(finding)
    print(f"{segments} routed segments read")
    if findings:
        print(f"FAIL check_signal_layers: {len(findings)} findings")
        return 1
    print("PASS check_signal_layers")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "build/shapinsay/final/6_final.def"))
