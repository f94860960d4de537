#!/usr/bin/env python3
# Endpoint proof between two netlists

import argparse
import fnmatch
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cone_diff


def fail(message):
    print(f"cone_prove: {message}", file=sys.stderr)
    sys.exit(2)


def endpoint_pins(circuit, label):
    kind, _, inputs = circuit.endpoints[label]
    if kind == "flop":
        return {"D": inputs["D"]} if "D" in inputs else fail(f"{label} has no D pin")
    return dict(inputs)


def cone_module(circuit, name, labels, cut_ports, hold):
    # Collect the gates behind the endpoint pins
    roots = []
    for label in labels:
        for pin, number in sorted(endpoint_pins(circuit, label).items()):
            roots.append((f"{label}/{pin}", number))
    gates = set()
    cuts = set()
    stack = [number for _, number in roots]
    seen = set()
    while stack:
        number = stack.pop()
        if number in seen:
            continue
        seen.add(number)
        source = circuit.driver.get(number)
        if number in circuit.hold or number in circuit.cuts or source is None or source[0] != "gate":
            cuts.add(number)
            continue
        gates.add(source[1])
        stack.extend(circuit.gates[source[1]][2].values())

    # Name nets by number, cut points by their shared port
    def wire(number):
        if number in circuit.hold:
            return "1'b1" if circuit.hold[number] else "1'b0"
        if number == circuit.zero:
            return "1'b0"
        if number == circuit.one:
            return "1'b1"
        if number in circuit.cuts:
            return cut_ports[circuit.cuts[number]]
        if circuit.driver.get(number, ("",))[0] != "gate":
            return "1'b0"
        return f"n{number}"

    lines = [f"module {name} ({', '.join(list(cut_ports.values()) + [f'e{index}' for index in range(len(roots))])});"]
    for port in cut_ports.values():
        lines.append(f"  input {port};")
    for index in range(len(roots)):
        lines.append(f"  output e{index};")
    nets = set()
    for position in gates:
        nets.update(number for number in circuit.gates[position][3].values())
    for number in sorted(nets):
        lines.append(f"  wire n{number};")
    for position in sorted(gates):
        _, master, inputs, outputs = circuit.gates[position]
        connections = [f".{pin}({wire(number)})" for pin, number in sorted(inputs.items())]
        connections += [f".{pin}(n{number})" for pin, number in sorted(outputs.items())]
        lines.append(f"  {master} g{position} ({', '.join(connections)});")
    for index, (_, number) in enumerate(roots):
        lines.append(f"  assign e{index} = {wire(number)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", [label for label, _ in roots], len(gates), {circuit.cuts[number] for number in cuts if number in circuit.cuts}


def main():
    parser = argparse.ArgumentParser(description="Prove endpoints of two netlists equal over their shared cut points.")
    parser.add_argument("gold")
    parser.add_argument("gate")
    parser.add_argument("--endpoints", help="file of endpoint names, one a line, as cone_diff writes them; every shared endpoint if left out")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--ignore", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--work", required=True, help="folder for the cone netlists and logs")
    parser.add_argument("--engine", choices=["sat", "abc"], default="sat")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.work, exist_ok=True)

    # Read cells and netlists
    cells = {}
    libraries = cone_diff.liberty_files(arguments.flow_home)
    for path in libraries:
        cone_diff.read_liberty(path, cells)
    cone_diff.classify(cells)
    hold = {}
    for item in arguments.hold:
        name, _, value = item.partition("=")
        hold[name] = int(value)
    physical = ["TAPCELL*", "FILLER*", "DECAP*"]
    gold = cone_diff.Circuit(cone_diff.Netlist(arguments.gold), cells, hold, physical)
    gate = cone_diff.Circuit(cone_diff.Netlist(arguments.gate), cells, hold, physical)

    # Choose the endpoints
    if arguments.endpoints:
        if not os.path.exists(arguments.endpoints):
            fail(f"missing endpoint list {arguments.endpoints}")
        labels = [line.rstrip("\n") for line in open(arguments.endpoints) if line.strip()]
    else:
        labels = sorted(set(gold.endpoints) & set(gate.endpoints))
    labels = [label for label in labels
              if not any(fnmatch.fnmatchcase(cone_diff.plain(label), pattern) for pattern in arguments.ignore)]
    missing = [label for label in labels if label not in gold.endpoints or label not in gate.endpoints]
    if missing:
        fail(f"{len(missing)} endpoints are missing from one netlist, such as {cone_diff.plain(missing[0])}")
    if not labels:
        fail("no endpoints to prove")

    # Write both cones over one set of cut points
    cut_names = sorted({name for circuit in (gold, gate) for name in circuit.cuts.values()})
    cut_ports = {name: f"c{index}" for index, name in enumerate(cut_names)}
    gold_text, gold_roots, gold_gates, gold_cuts = cone_module(gold, "gold", labels, cut_ports, hold)
    gate_text, gate_roots, gate_gates, gate_cuts = cone_module(gate, "gate", labels, cut_ports, hold)
    if gold_roots != gate_roots:
        fail("endpoint pins differ between the netlists")
    only = sorted(gold_cuts ^ gate_cuts)
    print(f"cone_prove: {len(labels)} endpoints, {len(gold_roots)} pins, {gold_gates} and {gate_gates} gates, "
          f"{len(gold_cuts | gate_cuts)} cut points ({len(only)} read by one side only)")
    with open(os.path.join(arguments.work, "cones.v"), "w") as handle:
        handle.write(gold_text)
        handle.write(gate_text)
    with open(os.path.join(arguments.work, "pins.txt"), "w") as handle:
        for index, label in enumerate(gold_roots):
            handle.write(f"e{index} {cone_diff.plain(label)}\n")

    # Unpack the combinational cell views
    library_paths = []
    for path in libraries:
        if "SEQ" in os.path.basename(path) or "fakeram" in os.path.basename(path):
            continue
        plain_path = os.path.join(arguments.work, os.path.basename(path).removesuffix(".gz"))
        if not os.path.exists(plain_path):
            with gzip.open(path, "rb") as source, open(plain_path, "wb") as destination:
                shutil.copyfileobj(source, destination)
        library_paths.append(plain_path)

    # Build the miter and prove it
    script = [f"read_liberty -ignore_miss_func {path}" for path in library_paths]
    script += [
        f"read_verilog {os.path.join(arguments.work, 'cones.v')}",
        "hierarchy -check",
        "miter -equiv -flatten {} gold gate miter".format("-make_outputs" if arguments.engine == "sat" else ""),
        "hierarchy -top miter",
        "flatten",
        "opt -fast",
    ]
    if arguments.engine == "sat":
        script.append("sat -verify -prove trigger 0 -show-ports -set-def-inputs miter")
    else:
        script += ["techmap", "opt -fast", "aigmap", "opt_clean",
                   f"write_aiger -zinit {os.path.join(arguments.work, 'miter.aig')}"]
    with open(os.path.join(arguments.work, "prove.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    log_path = os.path.join(arguments.work, "prove.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-q", "-l", log_path + ".yosys", "-s", os.path.join(arguments.work, "prove.ys")],
                                stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    text = open(log_path + ".yosys").read() if os.path.exists(log_path + ".yosys") else ""
    if arguments.engine == "sat":
        proved = result.returncode == 0 and re.search(r"SAT proof finished - no model found: SUCCESS", text)
        verdict = "SUCCESS" if proved else "FAIL"
    else:
        if result.returncode != 0:
            fail(f"yosys stopped with code {result.returncode}, see {log_path}.yosys")
        abc = subprocess.run(["yosys-abc", "-c", f"read_aiger {os.path.join(arguments.work, 'miter.aig')}; strash; iprove -v"],
                             capture_output=True, text=True, timeout=arguments.timeout)
        with open(log_path, "a") as log:
            log.write(abc.stdout + abc.stderr)
        text = abc.stdout
        if re.search(r"\bUNSATISFIABLE\b|Networks are equivalent", text):
            verdict = "SUCCESS"
        elif re.search(r"(?<!UN)SATISFIABLE|NOT EQUIVALENT", text):
            verdict = "FAIL"
        else:
            fail(f"ABC gave no verdict, see {log_path}")
        proved = verdict == "SUCCESS"
    if not proved:
        if arguments.engine == "sat" and "model found" in text:
            values = {}
            model = text[text.index("model found"):]
            for side, index, value in re.findall(r"^\s+\\(gold|gate)_e(\d+)\s+(\S+)", model, re.M):
                values.setdefault(int(index), {})[side] = value
            failing = [index for index, pair in sorted(values.items()) if pair.get("gold") != pair.get("gate")]
            print(f"cone_prove: FAIL, {len(failing)} endpoint pins differ in the counterexample of {log_path}.yosys")
            for index in failing[:12]:
                print(f"cone_prove:   {cone_diff.plain(gold_roots[index])}: "
                      f"{values[index].get('gold')} in {arguments.gold}, {values[index].get('gate')} in {arguments.gate}")
        else:
            print(f"cone_prove: FAIL, see {log_path}")
        sys.exit(1)
    print(f"cone_prove: {verdict}, {len(gold_roots)} endpoint pins equal ({arguments.engine}), {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
