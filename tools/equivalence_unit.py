#!/usr/bin/env python3
"""Cut one unit out of the flat netlist and write its eqcheck job against the unit's RTL."""

import argparse
import collections
import os
import re
import sys

CONSTANT = re.compile(r"\d+'[bh][0-9a-fA-F]+")


def cn0_outputs(lanes):
    """Registers behind the outputs of pfb_cn0, as (cut port, width, RTL output)."""
    outputs = [("u_cn0_job_ready", 1, "job_ready"), ("u_cn0_out_valid", 1, "out_valid"), ("u_cn0_out_ctx", 1, "out_ctx")]
    for lane in range(lanes):
        registers = f"u_cn0_g_lane_{lane}"
        outputs += [
            (f"{registers}_noise_q", 24, f"out_r[{lane}]"),
            (f"{registers}_code_q", 8, f"out_cn0[{lane}]"),
            (f"{registers}_average_prompt_q", 32, f"out_noise[{lane}][63:32]"),
            (f"{registers}_average_noise_q", 32, f"out_noise[{lane}][31:0]"),
        ]
    return outputs


def cn0_border(lanes):
    """pfb_cn0 behind the lines of pfb.sv, pfb_reset_sync.sv and pfb_sequencer.sv that drive its inputs."""
    inputs = ["clk", "rst_n", "scan_en", "test_mode", "u_reset_sync_released", "units_run", "[6:0] u_cfg_cdc_cfg",
              "u_sequencer_job_pending", "u_sequencer_fetch_ctx", f"[{lanes - 1}:0] u_sequencer_stage_fresh"]
    for lane in range(lanes):
        stage = f"u_sequencer_g_stage_{lane}"
        inputs += [f"[56:0] {stage}_sums_high", f"[62:0] {stage}_sums_low", f"[63:0] {stage}_noise_value"]
    ports = [f"  input logic {name}" for name in inputs]
    for name, width, _ in cn0_outputs(lanes):
        ports.append(f"  output logic {'' if width == 1 else f'[{width - 1}:0] '}{name}")

    lines = ["module pfb_cn0_unit (", ",\n".join(ports), ");", "", "  import pfb_pkg::*;", ""]
    lines += [
        "  logic compute_rst_n;",
        "  logic units_rst_n;",
        "  pfb_cfg_t cfg;",
        f"  logic [{lanes - 1}:0][119:0] job_sums;",
        f"  logic [{lanes - 1}:0][63:0] job_noise;",
        "  logic job_ready;",
        "  logic out_valid;",
        "  logic out_ctx;",
        f"  logic [{lanes - 1}:0][23:0] out_r;",
        f"  logic [{lanes - 1}:0][7:0] out_cn0;",
        f"  logic [{lanes - 1}:0][63:0] out_noise;",
        "",
        "  assign compute_rst_n = test_mode ? rst_n : u_reset_sync_released;",
        "  assign units_rst_n = compute_rst_n & (units_run | test_mode);",
        "  assign cfg = {{($bits(pfb_cfg_t) - 7){1'b0}}, u_cfg_cdc_cfg};",
    ]
    for lane in range(lanes):
        stage = f"u_sequencer_g_stage_{lane}"
        lines.append(f"  assign job_sums[{lane}] = {{{stage}_sums_high, {stage}_sums_low}};")
        lines.append(f"  assign job_noise[{lane}] = {stage}_noise_value;")
    lines += [
        "",
        f"  pfb_cn0 #(.LANES({lanes})) u_cn0 (",
        "    .clk(clk),",
        "    .rst_n(units_rst_n),",
        "    .scan_en(scan_en),",
        "    .meas_shift(cfg.meas_shift),",
        "    .cn0_shift(cfg.cn0_shift),",
        "    .job_valid(u_sequencer_job_pending),",
        "    .job_ctx(u_sequencer_fetch_ctx),",
        "    .job_ready(job_ready),",
        "    .job_fresh(u_sequencer_stage_fresh),",
        "    .job_sums(job_sums),",
        "    .job_noise(job_noise),",
        "    .out_valid(out_valid),",
        "    .out_ctx(out_ctx),",
        "    .out_r(out_r),",
        "    .out_cn0(out_cn0),",
        "    .out_noise(out_noise)",
        "  );",
        "",
    ]
    for name, _, output in cn0_outputs(lanes):
        lines.append(f"  assign {name} = {output};")
    lines += ["", "endmodule"]
    return "\n".join(lines) + "\n"


# Units that can be proved alone: module of the job, its RTL border, its outputs,
# and the output of the stage clock gate that clocks it, which the job takes
# as its clock
UNITS = {
    "u_cn0": ("pfb_cn0_unit", cn0_border, cn0_outputs, "u_common_gate.u_cell.GCLK"),
}


def read_liberty(paths):
    """Pin directions of every cell, and which cells are plain logic."""
    directions = {}
    logic = {}
    for path in paths:
        cell = None
        pins = []
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                directions[cell] = {}
                logic[cell] = True
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pins.append(match.group(2))
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pins:
                directions[cell][re.sub(r"\[\d+\]$", "", pins[-1])] = match.group(1)
                continue
            if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", line):
                logic[cell] = False
            if "clock_gating_integrated_cell" in line:
                logic[cell] = False
    return directions, logic


def split_nets(expression):
    """The bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression.startswith("{"):
        return [expression.lstrip("\\").strip()]
    parts = []
    depth = 0
    word = ""
    for char in expression[1:-1]:
        if char == "," and depth == 0:
            parts.append(word)
            word = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        word += char
    parts.append(word)
    return [bit for part in parts for bit in split_nets(part)]


def read_netlist(path):
    text = open(path).read()
    head = re.search(r"^\s*module\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    body = text[head.end():]
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("equivalence_unit: the netlist holds assign statements, which the cut does not follow")
    ports = set()
    for names in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        ports.update(name.strip().lstrip("\\").strip() for name in names.split(","))
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "inout", "wire"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)\s*(?=,|$)", pins.strip(), re.S):
            if net:
                connections[pin] = split_nets(net)
        cells.append((cell, name.lstrip("\\"), connections))
    return ports, cells


def port_name(source):
    """A plain identifier and a bit for a register or port name."""
    match = re.match(r"^(.*)\[(\d+)\]$", source)
    base, bit = (match.group(1), int(match.group(2))) if match else (source, None)
    return re.sub(r"[^A-Za-z0-9]+", "_", base).strip("_"), bit


def escape(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) or CONSTANT.fullmatch(net) else "\\" + net + " "


class Cut:
    """The unit's cells, the logic between them and the neighbouring registers, and its border nets."""

    def __init__(self, netlist, unit, directions, logic, clock_source):
        self.clock_source = clock_source
        self.ports, self.cells = read_netlist(netlist)
        self.directions = directions
        self.logic = logic
        self.driver = {}
        self.readers = collections.defaultdict(list)
        for index, (cell, name, connections) in enumerate(self.cells):
            if cell not in directions:
                sys.exit(f"equivalence_unit: no library has cell {cell} ({name})")
            for pin, nets in connections.items():
                if pin not in directions[cell]:
                    sys.exit(f"equivalence_unit: cell {cell} has no pin {pin}")
                for bit, net in enumerate(reversed(nets)):
                    if directions[cell][pin] == "output":
                        self.driver[net] = (index, pin, bit, len(nets))
                    else:
                        self.readers[net].append((index, pin))

        self.members = {index for index, (_, name, _) in enumerate(self.cells) if name.startswith(unit + ".")}
        if not self.members:
            sys.exit(f"equivalence_unit: no cell of {unit} in {netlist}")
        self.own = set(self.members)
        self.sources = {}
        self.scan_tied = set()
        self.follow_inputs()
        self.outgoing = {net for net, (index, _, _, _) in self.driver.items()
                         if index in self.members and not self.scan_only(net, set())}

    def follow_inputs(self):
        # Plain logic outside the unit is taken in up to registers, macros,
        # ties and ports: layout buffers, remapped gates and the logic that
        # synthesis moved over the border. Scan data from outside the unit
        # is tied to 0, since scan_en is held at 0 in the job.
        pending = list(self.own)
        while pending:
            cell, name, connections = self.cells[pending.pop()]
            for pin, nets in connections.items():
                if self.directions[cell][pin] == "output":
                    continue
                for net in nets:
                    if CONSTANT.fullmatch(net):
                        continue
                    driver = self.driver.get(net)
                    if pin == "SCD" and not (driver and driver[0] in self.own):
                        self.scan_tied.add(net)
                        continue
                    if net in self.sources:
                        continue
                    if driver is None:
                        if net not in self.ports and re.sub(r"\[\d+\]$", "", net) not in self.ports:
                            sys.exit(f"equivalence_unit: net {net} of {name} has no driver")
                        self.sources[net] = net
                        continue
                    index, pin_out, bit, width = driver
                    if index in self.own:
                        continue
                    source_cell, source_name, _ = self.cells[index]
                    if self.logic[source_cell]:
                        self.own.add(index)
                        pending.append(index)
                        continue
                    register = re.sub(r"\$.*$", "", source_name)
                    if pin_out != "Q":
                        register += f".{pin_out}" if width == 1 else f".{pin_out}[{bit}]"
                    self.sources[net] = "clk" if register == self.clock_source else register

    def scan_only(self, net, seen):
        # Hold buffers on a scan chain are followed to the scan data pin
        # that ends it
        if net in self.ports:
            return False
        for reader, reader_pin in self.readers.get(net, []):
            if reader in self.own or reader_pin == "SCD":
                continue
            cell, _, connections = self.cells[reader]
            if not self.logic[cell] or reader in seen:
                return False
            seen.add(reader)
            for pin, nets in connections.items():
                if self.directions[cell][pin] == "output" and not all(self.scan_only(output, seen) for output in nets):
                    return False
        return True

    def border_gate(self, net):
        index = self.driver[net][0]
        cell, _, connections = self.cells[index]
        if not self.logic[cell]:
            return False
        for pin, nets in connections.items():
            if self.directions[cell][pin] == "output":
                continue
            for source in nets:
                driver = self.driver.get(source)
                if driver and driver[0] in self.members:
                    return False
        return True

    def registers(self):
        return sorted(re.sub(r"\$.*$", "", self.cells[index][1]) for index in self.members
                      if not self.logic[self.cells[index][0]])

    def outputs(self, output_list):
        """Output bits: the Q nets of the registers behind the unit's outputs."""
        widths = {name: width for name, width, _ in output_list}
        outputs = {}
        for net, (index, pin, _, _) in self.driver.items():
            cell, name, _ = self.cells[index]
            if index not in self.members or self.logic[cell] or pin != "Q":
                continue
            base, bit = port_name(re.sub(r"\$.*$", "", name))
            if base in widths:
                outputs[net] = (base, bit)
        for name, width in widths.items():
            found = sorted(0 if bit is None else bit for base, bit in outputs.values() if base == name)
            if found != list(range(width)):
                sys.exit(f"equivalence_unit: output register {name} has bits {found}, not 0 to {width - 1}")
        # Layout repair may give a gate of the unit, whose inputs all come
        # from outside it, readers outside too. Such a gate is border logic
        # under the unit's name, and what else reads it is no output.
        stray = sorted(net for net in self.outgoing - set(outputs) if not self.border_gate(net))
        if stray:
            sys.exit(f"equivalence_unit: {len(stray)} nets leave the unit from no output register, first {stray[0]}")
        return outputs

    def write(self, path, module, outputs):
        inputs = collections.defaultdict(dict)
        for net, source in self.sources.items():
            base, bit = port_name(source)
            if bit in inputs[base]:
                sys.exit(f"equivalence_unit: two nets for {source}")
            inputs[base][bit] = net
        results = collections.defaultdict(dict)
        for net, (base, bit) in outputs.items():
            results[base][bit] = net

        lines = [f"module {module} ({', '.join(sorted(inputs) + sorted(results))});"]
        for kind, buses in (("input", inputs), ("output", results)):
            for base in sorted(buses):
                bits = buses[base]
                lines.append(f"  {kind} {base};" if None in bits else f"  {kind} [{max(bits)}:0] {base};")

        nets = set()
        for index in self.own:
            for pin, connection in self.cells[index][2].items():
                if not (pin == "SCD" and connection[0] in self.scan_tied):
                    nets.update(net for net in connection if not CONSTANT.fullmatch(net))
        for net in sorted(nets - set(inputs) - set(results)):
            lines.append(f"  wire {escape(net)};")

        for base in sorted(inputs):
            for bit, net in inputs[base].items():
                port = base if bit is None else f"{base}[{bit}]"
                if net != port:
                    lines.append(f"  assign {escape(net)} = {port};")
        for base in sorted(results):
            for bit, net in results[base].items():
                port = base if bit is None else f"{base}[{bit}]"
                lines.append(f"  assign {port} = {escape(net)};")

        for index in sorted(self.own):
            cell, name, connections = self.cells[index]
            pins = []
            for pin, bits in connections.items():
                bits = ["1'b0" if pin == "SCD" and net in self.scan_tied else escape(net) for net in bits]
                pins.append(f".{pin}({bits[0] if len(bits) == 1 else '{' + ', '.join(bits) + '}'})")
            lines.append(f"  {cell} {escape(name)} ({', '.join(pins)});")
        lines.append("endmodule")
        open(path, "w").write("\n".join(lines) + "\n")
        return inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--unit", default="u_cn0", choices=sorted(UNITS))
    parser.add_argument("--lanes", type=int, default=int(os.environ.get("LANES", "4")))
    parser.add_argument("--budget", type=int, default=1800)
    args = parser.parse_args()

    libraries = [os.environ["STDCELL_SLOW_LIB"]] + os.environ["SRAM_SLOW_LIBS"].split()
    directions, logic = read_liberty(libraries)
    module, border, output_list, clock_source = UNITS[args.unit]
    cut = Cut(args.netlist, args.unit, directions, logic, clock_source)

    os.makedirs(os.path.join(args.folder, "in"), exist_ok=True)
    inputs = cut.write(os.path.join(args.folder, "in", "net.v"), module, cut.outputs(output_list(args.lanes)))
    open(os.path.join(args.folder, "border.sv"), "w").write(border(args.lanes))
    open(os.path.join(args.folder, "top"), "w").write(module + "\n")
    open(os.path.join(args.folder, "registers.txt"), "w").write("\n".join(cut.registers()) + "\n")

    # Registers are paired by name, so every register is a compare point
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{module}'",
        f"verilog_design2_top: '{module}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "registers: paired",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {os.environ.get('THREADS', '4')}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    open(os.path.join(args.folder, "job.yaml"), "w").write("\n".join(job) + "\n")

    border_cells = collections.Counter(cut.cells[index][0] for index in cut.own - cut.members)
    print(f"unit {args.unit}: {len(cut.members)} cells of its own, {sum(border_cells.values())} taken in from outside, "
          f"{len(cut.registers())} registers, {len(cut.sources)} input bits, {len(cut.scan_tied)} scan data inputs tied to 0")
    for base in sorted(inputs):
        print(f"  input {base}: {len(inputs[base])} bits")
    print("  taken in: " + ", ".join(f"{count} {cell}" for cell, count in border_cells.most_common()))


if __name__ == "__main__":
    main()
