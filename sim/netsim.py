# =============================================================================
# netsim.py : netlist simulation inputs, known-bad netlists and scan checks
# =============================================================================

import argparse
import json
import pathlib
import random
import re
import sys

# =============================================================================
# Cell models
# =============================================================================

# The kit ships models of its regular-threshold cells only. The other flavours
# have the same logic, so their models are the same text under their own
# names. Cells without signal pins (taps, fill, decap) get empty modules.
MODEL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["R", "L", "SL"]
PHYSICAL_CELLS = ["TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4",
                  "DECAPx6", "DECAPx10"]
LOADABLE_CELLS = ("DFFHQN", "DFFASRHQN")

# Every flop output is delayed by 20 ps. The netlists run without timing, so
# a flop behind more clock buffers than its neighbour must still take the
# neighbour's old value, whatever order the simulator gives the events of one
# time step.
CLOCK_TO_OUTPUT = "#(0.02) "


def write_cells(args):
    sources = []
    for group in MODEL_GROUPS:
        found = sorted(args.models.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not found:
            raise SystemExit(f"netsim: no {group} cell models in {args.models}")
        sources.append(found[-1])
    text = "".join(source.read_text() for source in sources)

    modules = re.split(r"(?m)^(?=`timescale|`celldefine|module |primitive |`ifdef)", text)
    kept = []
    delayed = 0
    for part in modules:
        name = re.match(r"module (\w+)", part)
        if name and args.loadable and name.group(1).startswith(LOADABLE_CELLS):
            continue
        if name and re.match(r"(DFF|SDF)", name.group(1)):
            part, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                                  rf"buf {CLOCK_TO_OUTPUT}(\1, \2);", part)
            if count != 1:
                raise SystemExit(f"netsim: no output buffer found in {name.group(1)}")
            delayed += 1
        kept.append(part)
    if delayed == 0:
        raise SystemExit("netsim: the kit models have no flops")
    text = "".join(kept)

    parts = [f"// Written by sim/netsim.py from {', '.join(s.name for s in sources)}\n"]
    for flavour in FLAVOURS:
        parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        for cell in PHYSICAL_CELLS:
            parts.append(f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(parts))


# =============================================================================
# Netlist reading
# =============================================================================

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0",
            "supply1", "tri"}
# Read data output, its width and the rows of each macro model
MACRO_MODELS = {"fakeram7_256x256": ("rd_out", 256, 256), "fakeregfile_128x64": ("rdata_out", 64, 128),
                "fakeregfile_32x46": ("rdata_out", 46, 32)}
FLOP_CELL = re.compile(r"^(SDF[HL]|DFF[HL]Q|DFFASRHQN)")


class Netlist:
    def __init__(self, path):
        text = path.read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.module = re.search(r"\bmodule\s+(\w+)", text).group(1)
        self.ports = []
        self.instances = {}
        self.aliases = {}
        for statement in text.split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] == "assign":
                match = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", statement)
                if match:
                    self.aliases[match.group(1)] = match.group(2)
                continue
            if words[0] in ("input", "output"):
                match = re.match(r"\s*(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
                width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(2) else 1
                for name in match.group(5).split(","):
                    self.ports.append((match.group(1), name.strip(), width))
                continue
            if words[0] in KEYWORDS:
                continue
            match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
            self.instances[match.group(2).lstrip("\\")] = (match.group(1), pins)

    def port(self, name):
        for direction, port, width in self.ports:
            if port == name:
                return direction, width
        return None

    def flops(self):
        return {name: cell for name, (cell, _) in self.instances.items() if FLOP_CELL.match(cell)}

    def macros(self):
        return {name: cell for name, (cell, _) in self.instances.items() if cell in MACRO_MODELS}

    def source_flop(self, net):
        # The flop behind a net, through buffers and inverters
        if not hasattr(self, "drivers"):
            self.drivers = {pins[pin]: name for name, (_, pins) in self.instances.items()
                            for pin in ("Y", "QN") if pin in pins}
        for _ in range(8):
            net = self.aliases.get(net, net)
            name = self.drivers.get(net)
            if name is None:
                return None
            cell, pins = self.instances[name]
            if FLOP_CELL.match(cell):
                return name
            if not cell.startswith(("BUF", "INV", "HB")):
                return None
            net = pins.get("A")
        return None


def read_chains(path, prefix="", port_offset=0):
    if not path.is_file():
        raise SystemExit(f"netsim: no chain order file {path}")
    chains = []
    for line in path.read_text().splitlines():
        header = re.match(r"chain (\d+) (\S+) (\d+)", line)
        if header:
            chains.append({"port": int(header.group(1)) + port_offset, "clock": header.group(2),
                           "length": int(header.group(3)), "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(prefix + line.strip().replace("\\", ""))
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            raise SystemExit(f"netsim: chain {chain['port']} of {path} lists {len(chain['flops'])} "
                             f"flops against {chain['length']} in its header")
    return chains


# =============================================================================
# Level description
# =============================================================================

# Control outputs of each level (specification, sections 3 and 4). At the top
# the pipe boundary is checked as well, through the pipes' own pins.
CONTROL_PORTS = {
    "tte_pipe": ["rx_tready", "tx_tvalid", "lk_req_valid", "ev_pkt", "ev_decap", "ev_miss",
                 "ev_bypass", "ev_malformed", "ev_csum_bad", "ev_lookup_error", "mbist_done",
                 "mbist_fail", "mbist_result"],
    "tte_top": [f"rx{n}_tready" for n in range(4)] + [f"tx{n}_tvalid" for n in range(4)]
               + ["reg_ack", "reg_rdata", "mbist_done", "mbist_fail"],
}
PIPE_BOUNDARY = ["lk_req_valid", "lk_req_credit", "lk_rsp_valid", "cfg_valid", "ev_pkt", "ev_decap",
                 "ev_miss", "ev_bypass", "ev_malformed", "ev_csum_bad", "ev_lookup_error",
                 "mbist_done", "mbist_fail", "mbist_result"]
DATA_OUTPUT = re.compile(r"^(tx\d?_t(data|keep|last|user)|lk_req_key|lk_req_hash|scan_out)$")

# Ports that the testbenches drive or read by name. Those missing at a level
# are declared unconnected, so that one testbench serves both levels.
STANDARD_INPUTS = [("core_clk", 1), ("reg_clk", 1), ("core_rst_n", 1), ("reg_rst_n", 1),
                   ("test_mode", 1), ("scan_en", 1), ("mbist_en", 1), ("reg_req", 1),
                   ("reg_write", 1), ("reg_addr", 16), ("reg_wdata", 32)]
STANDARD_OUTPUTS = [("reg_ack", 1), ("reg_rdata", 32), ("mbist_done", 1), ("mbist_fail", 1),
                    ("mbist_result", 10)]
HELD_HIGH = re.compile(r"^tx\d?_tready$")


def macro_number(path):
    pipe = re.match(r"u_pipe(\d)\.", path)
    base = 10 * int(pipe.group(1)) if pipe else 0
    for pattern, offset in ((r"g_payload\[(\d+)\]", 0), (r"g_record\[(\d+)\]", 8),
                            (r"g_bank\[(\d+)\]", 40)):
        found = re.search(pattern, path)
        if found:
            return base + offset + int(found.group(1))
    raise SystemExit(f"netsim: no BIST number for macro {path}")


def hier(path, pin=None):
    # Pipe instances are plain names, everything inside a netlist is escaped
    pipe = re.match(r"(u_pipe\d)\.(.*)", path)
    text = f"dut.{pipe.group(1)}.\\{pipe.group(2)} " if pipe else f"dut.\\{path} "
    return f"{text}.{pin}" if pin else text


def design(args):
    top = Netlist(args.netlist)
    if top.module != args.level:
        raise SystemExit(f"netsim: {args.netlist} holds {top.module}, not {args.level}")
    flops = dict(top.flops())
    macros = dict(top.macros())
    pipes = sorted(name for name, (cell, _) in top.instances.items() if cell == "tte_pipe")
    sources = [args.netlist]
    if pipes:
        if not args.pipe_netlist:
            raise SystemExit("netsim: the top needs a pipe netlist")
        pipe = Netlist(args.pipe_netlist)
        if pipe.module != "tte_pipe":
            raise SystemExit(f"netsim: {args.pipe_netlist} holds {pipe.module}, not tte_pipe")
        for instance in pipes:
            flops.update({f"{instance}.{name}": cell for name, cell in pipe.flops().items()})
            macros.update({f"{instance}.{name}": cell for name, cell in pipe.macros().items()})
        sources.append(args.pipe_netlist)
    return top, pipes, flops, macros, sources


# =============================================================================
# Testbench include
# =============================================================================

def literal(width, value):
    return f"{width}'h{value:x}"


# A value drawn for each name, so that netlists listing their ports in
# another order still get the same stimulus
def stimulus(level, name, width):
    return random.Random(f"{level}:{name}").getrandbits(width)


def write_include(args, top, pipes, flops, macros, order, chains, sources):
    out = args.out
    lines = [f"// Written by sim/netsim.py for {args.level} from "
             + ", ".join(str(source) for source in sources), ""]

    # Ports and the design
    declared = set()
    for direction, name, width in top.ports:
        kind = "logic" if direction == "input" else "wire "
        span = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"{kind} {span}{name};")
        declared.add(name)
    for name, width in STANDARD_INPUTS:
        if name not in declared:
            lines.append(f"logic {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    for name, width in STANDARD_OUTPUTS:
        if name not in declared:
            lines.append(f"wire  {f'[{width - 1}:0] ' if width > 1 else ''}{name} = '0;")
    if "scan_in" not in declared:
        raise SystemExit(f"netsim: {args.level} has no scan_in port")
    lines.append("")
    lines.append(f"{top.module} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in top.ports))
    lines.append(");")
    lines.append("")

    # Sizes
    lines.append(f"localparam int CHAINS = {len(chains)};")
    lines.append(f"localparam int LONGEST = {max([chain['length'] for chain in chains], default=0)};")
    lines.append(f"localparam int FLOPS = {len(order)};")
    lines.append("")

    # Functional inputs
    functional = [(name, width) for direction, name, width in top.ports
                  if direction == "input" and name not in dict(STANDARD_INPUTS) and name != "scan_in"]
    lines.append("task automatic idle_inputs();")
    for name, width in functional:
        value = (1 << width) - 1 if HELD_HIGH.match(name) else 0
        lines.append(f"    {name} = {literal(width, value)};")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic random_inputs();")
    for name, width in functional:
        lines.append(f"    {name} = {literal(width, stimulus(args.level, name, width))};")
    lines.append("endtask")
    lines.append("")

    # Macro read data, set before a capture edge
    lines.append("task automatic macro_outputs();")
    for path in sorted(macros):
        pin, width, _ = MACRO_MODELS[macros[path]]
        lines.append(f"    {hier(path, pin)} = {literal(width, stimulus(args.level, path, width))};")
    lines.append("endtask")
    lines.append("")

    # Macro contents after BIST
    lines.append("function automatic string macros_not_clear(input bit [63:0] skipped);")
    lines.append("    string names = \"\";")
    for path in sorted(macros):
        rows = MACRO_MODELS[macros[path]][2]
        number = macro_number(path)
        lines.append(f"    if (!skipped[{number}])")
        lines.append(f"        for (int row = 0; row < {rows}; row++)")
        lines.append(f"            if ({hier(path, 'mem')}[row] !== '0) begin")
        lines.append(f"                names = {{names, \" {number}\"}};")
        lines.append("                break;")
        lines.append("            end")
    lines.append("    return names;")
    lines.append("endfunction")
    lines.append("")

    # Flop state
    lines.append("task automatic dump_state(int fd);")
    for start in range(0, len(order), 64):
        group = ", ".join(hier(path, "QN") for path in order[start:start + 64])
        lines.append(f"    $fwrite(fd, \"%b\\n\", {{{group}}});")
    lines.append("endtask")
    lines.append("")
    if args.test == "reference":
        # Read in the 64-bit words that dump_state writes
        words = (len(order) + 63) // 64
        lines.append(f"logic [63:0] state_words [0:{words - 1}];")
        lines.append("task automatic load_state(string path);")
        lines.append("    $readmemb(path, state_words);")
        for index, path in enumerate(order):
            word, offset = divmod(index, 64)
            width = min(64, len(order) - 64 * word)
            lines.append(f"    {hier(path, 'state')} = state_words[{word}][{width - 1 - offset}];")
        lines.append("endtask")
        lines.append("")

    # Control outputs
    names = list(CONTROL_PORTS[args.level])
    for name in names:
        if not top.port(name):
            raise SystemExit(f"netsim: control output {name} is not a port of {args.level}")
    for direction, name, _ in top.ports:
        if direction == "output" and name not in names and not DATA_OUTPUT.match(name):
            raise SystemExit(f"netsim: output {name} of {args.level} is neither control nor data")
    checked = [(name, name) for name in names]
    checked += [(f"{pipe}.{name}", f"dut.{pipe}.{name}") for pipe in pipes for name in PIPE_BOUNDARY]
    lines.append(f"localparam int CONTROL_SIGNALS = {len(checked)};")
    lines.append("function automatic string unknown_controls();")
    lines.append("    string names = \"\";")
    for label, reference in checked:
        lines.append(f"    if ($isunknown({reference})) names = {{names, \" {label}\"}};")
    lines.append("    return names;")
    lines.append("endfunction")
    lines.append("")

    # The top returns the credits that open the streams, a lone pipe gets none
    ready = [name for _, name, _ in top.ports if re.match(r"rx\d_tready$", name)]
    lines.append(f"localparam bit HAS_REGISTER_PORT = {int(bool(top.port('reg_req')))};")
    lines.append(f"localparam bit STREAMS_CHECKED = {int(bool(ready))};")
    expression = " & ".join(ready) if ready else "1'b0"
    lines.append("function automatic bit streams_ready();")
    lines.append(f"    return {expression};")
    lines.append("endfunction")

    (out / "netsim_dut.svh").write_text("\n".join(lines) + "\n")


# =============================================================================
# Known-bad netlists
# =============================================================================

def replace_pin(text, instance, pin, value):
    start = text.find(f"\\{instance} ")
    if start < 0:
        start = re.search(rf"\s{re.escape(instance)}\s*\(", text).start()
    end = text.index(";", start)
    statement, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        raise SystemExit(f"netsim: {instance} has no pin {pin}")
    return text[:start] + statement + text[end:]


def mutate(args, top, chains):
    text = args.netlist.read_text()
    own = [chain for chain in chains if not chain["flops"][0].startswith("u_pipe")]

    if args.mutate == "skip-link":
        # One flop is bypassed, so the chain is one shorter than its file
        # says. Only a chain whose scan_out comes from its last flop shows it.
        whole = [chain for chain in own
                 if top.source_flop(f"scan_out[{chain['port']}]") == chain["flops"][-1]]
        if not whole:
            raise SystemExit("netsim: no chain has its last flop on its scan_out, so a broken link "
                             "cannot be told from the faults already there")
        chain = whole[min(2, len(whole) - 1)]
        middle = chain["length"] // 2
        target, source = chain["flops"][middle], chain["flops"][middle - 2]
        net = top.instances[source][1]["QN"]
        text = replace_pin(text, target, "SI", net)
        note = f"chain {chain['port']}: SI of {target} taken from {source}, skipping one flop"
        expected = [f"shift chain {chain['port']}:", f"follows stage {chain['length'] - 1} "]
    elif args.mutate == "scan-enable":
        # Flops in the middle of every chain stay in shift during capture and
        # take SI instead of D. Many are behind clock gates that stay shut, so
        # sixteen are taken from each chain.
        targets = []
        for chain in own:
            middle = chain["length"] // 2
            targets += chain["flops"][middle:middle + 16]
        for target in targets:
            text = replace_pin(text, target, "SE", "1'b1")
        note = f"SE of 16 flops in the middle of each of {len(own)} chains tied high"
        expected = ["capture:"] + targets
    elif args.mutate == "open-data":
        # The flop behind a control output loses its D input and stays unknown
        flop = top.source_flop(args.control_port)
        if not flop:
            raise SystemExit(f"netsim: no flop found behind {args.control_port}")
        text = replace_pin(text, flop, "D", "")
        note = f"{args.control_port}: D of {flop} left open"
        expected = [args.control_port]
    else:
        raise SystemExit(f"netsim: unknown mutation {args.mutate}")

    mutant = args.out / f"{args.level}_{args.mutate}.v"
    mutant.write_text(text)
    (args.out / "mutation.txt").write_text("\n".join([note] + expected) + "\n")
    print(f"netsim: known-bad netlist, {note}")
    return mutant


# =============================================================================
# Prepare one run
# =============================================================================

def prepare(args):
    args.out.mkdir(parents=True, exist_ok=True)
    top, pipes, flops, macros, sources = design(args)

    chains = []
    if args.test != "reference":
        if not args.chains:
            raise SystemExit("netsim: a chain order file is needed")
        for pipe in pipes:
            offset = 8 * int(pipe[-1])
            chains += read_chains(args.pipe_chains, f"{pipe}.", offset)
        chains += read_chains(args.chains)
        chains.sort(key=lambda chain: chain["port"])

    if args.mutate:
        mutant = mutate(args, top, chains)
        sources[0] = mutant

    # Scan flops in chain order, then the flops of no chain
    if args.test == "reference":
        order = [line.split()[0] for line in args.flops.read_text().splitlines()]
        listed = set(order)
        missing = [path for path in order if path not in flops]
        extra = [path for path in flops if path not in listed]
        if missing or extra:
            raise SystemExit(f"netsim: the reference netlist lacks {len(missing)} flops of the layout "
                             f"netlist (first {missing[:3]}) and has {len(extra)} others (first {extra[:3]})")
    else:
        chained = [path for chain in chains for path in chain["flops"]]
        unknown = [path for path in chained if path not in flops]
        if unknown:
            raise SystemExit(f"netsim: {len(unknown)} flops of the chain files are not in the netlist, "
                             f"first {unknown[0]}")
        if len(set(chained)) != len(chained):
            raise SystemExit("netsim: a flop is listed in two chains")
        listed = set(chained)
        unchained = sorted(path for path in flops if path not in listed)
        scan_free = [path for path in unchained if flops[path].startswith("SDF")]
        if scan_free:
            raise SystemExit(f"netsim: {len(scan_free)} scan flops are in no chain, first {scan_free[0]}")
        order = chained + unchained
        listing = []
        for chain in chains:
            listing += [f"{path} {chain['port']} {position}" for position, path in enumerate(chain["flops"])]
        listing += [f"{path} - -" for path in unchained]
        (args.out / "flops.txt").write_text("\n".join(listing) + "\n")

    write_include(args, top, pipes, flops, macros, order, chains, sources)

    # File list of the run
    files = [f"+incdir+{args.out}", str(args.cells)]
    if args.flop_models:
        files.append(str(args.flop_models))
    used = sorted(set(macros.values()))
    files += [str(args.sram / f"{cell}.v") for cell in used]
    files += [str(source) for source in reversed(sources)]
    files.append(str(args.testbench))
    (args.out / "files.f").write_text("\n".join(files) + "\n")

    # BIST faults, numbered as in the result registers
    if args.fault:
        paths = {macro_number(path): path for path in macros}
        chosen = [int(number) for number in args.fault.split(",")]
        unknown = [number for number in chosen if number not in paths]
        if unknown:
            raise SystemExit(f"netsim: {args.level} has no macro numbered {unknown[0]}")
        names = ",".join(paths[number].rsplit(".", 2)[0] + "." for number in chosen)
        plusargs = [f"+sram_stuck={names}", "+sram_stuck_bit=5", "+sram_stuck_value=1"]
        expect = args.fault if args.expect is None else args.expect
        if expect:
            plusargs.append(f"+netsim_expect={expect}")
        (args.out / "fault.f").write_text("\n".join(plusargs) + "\n")

    summary = (f"{args.level} ({', '.join(str(source) for source in sources)}): {len(flops)} flops, "
               f"{len(chains)} chains, {len(macros)} macros")
    if chains:
        lengths = sorted({chain["length"] for chain in chains})
        summary += f", chain lengths {lengths[0]} to {lengths[-1]}"
    print(f"netsim: {summary}")


# =============================================================================
# Workload activity
# =============================================================================

# The power tools take activity by cell pin, so the dump goes two levels down
# from the design and from one pipe: the nets, then each cell's pins, which
# share their net's value changes. The nets of the other three pipes come
# along. Naming each cell in a call of its own kept the simulator's build
# busy for over ten minutes.
BENCH_SCOPE = "tte_tb.dut"


def prepare_power(args):
    args.out.mkdir(parents=True, exist_ok=True)
    if not args.design:
        raise SystemExit("netsim: the workload run needs the design description for its bench files")
    top, pipes, _, macros, sources = design(args)
    if args.sample_pipe not in pipes:
        raise SystemExit(f"netsim: {args.level} has no pipe {args.sample_pipe}")
    scopes = [BENCH_SCOPE, f"{BENCH_SCOPE}.{args.sample_pipe}"]
    lines = ["// Written by sim/netsim.py for " + ", ".join(str(source) for source in sources)]
    lines += [f"$dumpvars(2, {scope});" for scope in scopes]
    (args.out / "netsim_power_scopes.svh").write_text("\n".join(lines) + "\n")

    # Cells and memories, both netlists, then the testbench and the harness
    bench = json.loads(args.design.read_text())["bench"]["files"]
    files = [f"+incdir+{args.out}", str(args.cells)]
    files += [str(args.sram / f"{cell}.v") for cell in sorted(set(macros.values()))]
    files += [str(source) for source in reversed(sources)]
    files += [str(args.design.parent / path) for path in bench]
    files.append(str(args.testbench))
    (args.out / "files.f").write_text("\n".join(files) + "\n")

    print(f"netsim: {args.level} ({', '.join(str(source) for source in sources)}): "
          f"{len(top.instances) - len(pipes)} cells of the top and the cells of {args.sample_pipe} dumped")


# =============================================================================
# Scan results
# =============================================================================

def read_bits(path):
    return "".join(line.strip() for line in path.read_text().splitlines())


def invert(bit, times):
    if bit not in "01" or times % 2 == 0:
        return bit
    return "1" if bit == "0" else "0"


def check_scan(args):
    run, reference = args.run, args.reference
    failures = []
    listing = [line.split() for line in (run / "flops.txt").read_text().splitlines()]
    chains = {}
    for position, (_, port, _) in enumerate(listing):
        if port != "-":
            chains.setdefault(int(port), []).append(position)

    # Shift: every scan_out gives back its scan_in after the chain length
    shift = [line.split() for line in (run / "shift.txt").read_text().splitlines()]
    width = len(shift[0][0])
    bit = lambda word, port: word[width - 1 - port]
    cycles = len(shift)
    for port, members in sorted(chains.items()):
        length = len(members)
        wrong = [k for k in range(length, cycles)
                 if bit(shift[k][1], port) != invert(bit(shift[k - length][0], port), length)]
        if wrong:
            unknown_bits = sum(bit(shift[k][1], port) not in "01" for k in range(length, cycles))
            # A scan_out that follows another stage of the chain names that stage
            seen = ""
            for other in range(1, min(2 * length, cycles - 64)):
                for parity in (0, 1):
                    if not seen and all(bit(shift[k][1], port) == invert(bit(shift[k - other][0], port), parity)
                                        for k in range(other, cycles)):
                        polarity = "" if parity == other % 2 else ", with one inversion too many"
                        seen = f", scan_out follows stage {other} of the chain file{polarity}"
            failures.append(f"shift chain {port}: {len(wrong)} of {cycles - length} bits wrong, "
                            f"{unknown_bits} unknown, first at cycle {wrong[0]} (length {length}){seen}")

    # Load: each flop holds the bit that the chain file puts there
    loaded = read_bits(run / "loaded.txt")
    last = cycles - 1
    wrong = [listing[p][0] for port, members in chains.items() for q, p in enumerate(members)
             if loaded[p] != invert(bit(shift[last - q][0], port), q + 1)]
    if wrong:
        failures.append(f"load: {len(wrong)} flops do not hold the bit that the chain file puts "
                        f"there, first {wrong[0]}")

    # Capture: known, and equal to the reference netlist's next state
    captured = read_bits(run / "captured.txt")
    expected = read_bits(reference / "reference.txt")
    unknown = [listing[p][0] for p in range(len(listing)) if captured[p] not in "01"]
    if unknown:
        failures.append(f"capture: {len(unknown)} flops unknown after capture, first {unknown[0]}")
    differ = [listing[p][0] for p in range(len(listing)) if captured[p] != expected[p]]
    (run / "capture_differences.txt").write_text("".join(f"{path}\n" for path in differ))
    if differ:
        failures.append(f"capture: {len(differ)} flops differ from the reference netlist, "
                        f"first {', '.join(differ[:4])}")
    unknown_reference = sum(bit not in "01" for bit in expected)

    # Unload: the captured state leaves through scan_out in chain order
    unload = (run / "unload.txt").read_text().split()
    for port, members in sorted(chains.items()):
        length = len(members)
        wrong = [k for k in range(length)
                 if bit(unload[k], port) != invert(captured[members[length - 1 - k]], k)]
        if wrong:
            failures.append(f"unload chain {port}: {len(wrong)} of {length} bits differ from the "
                            f"captured state, first at shift {wrong[0]}")

    lengths = sorted(len(members) for members in chains.values())
    report = [f"{len(chains)} chains of {lengths[0]} to {lengths[-1]} flops, {cycles} shift cycles, "
              f"{len(listing)} flops captured, {len(differ)} differ from the reference, "
              f"{len(unknown)} unknown ({unknown_reference} in the reference)"]
    report += [f"FAIL {failure}" for failure in failures]
    if not failures:
        report.append("PASS scan shift, load, capture and unload")
    (run / "result.txt").write_text("".join(f"netsim: {line}\n" for line in report))
    for line in report:
        print(f"netsim: {line}")

    # A known-bad netlist passes only when a check finds the planted fault
    # itself, whatever else fails on the same netlist
    if args.known_bad:
        note, check, *details = (run / "mutation.txt").read_text().splitlines()
        if check == "capture:":
            found = bool(set(details) & set(differ))
        else:
            found = any(failure.startswith(check) and details[0] in failure for failure in failures)
        name = check.split()[0].rstrip(":")
        if not found:
            print(f"netsim: FAIL the known-bad netlist ({note}) passes the {name} check")
            return 1
        print(f"netsim: PASS the known-bad netlist ({note}) fails the {name} check")
        return 0
    return 1 if failures else 0


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="netlist simulation inputs and checks")
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells")
    cells.add_argument("--models", type=pathlib.Path, required=True)
    cells.add_argument("--output", type=pathlib.Path, required=True)
    cells.add_argument("--loadable", action="store_true")

    run = commands.add_parser("prepare")
    run.add_argument("--test", choices=["scan", "reference", "xprop", "bist", "power"], required=True)
    run.add_argument("--level", required=True)
    run.add_argument("--netlist", type=pathlib.Path, required=True)
    run.add_argument("--pipe-netlist", type=pathlib.Path)
    run.add_argument("--chains", type=pathlib.Path)
    run.add_argument("--pipe-chains", type=pathlib.Path)
    run.add_argument("--flops", type=pathlib.Path)
    run.add_argument("--cells", type=pathlib.Path, required=True)
    run.add_argument("--flop-models", type=pathlib.Path)
    run.add_argument("--sram", type=pathlib.Path, required=True)
    run.add_argument("--testbench", type=pathlib.Path, required=True)
    run.add_argument("--mutate", choices=["skip-link", "scan-enable", "open-data"])
    run.add_argument("--control-port")
    run.add_argument("--fault")
    run.add_argument("--expect")
    run.add_argument("--design", type=pathlib.Path)
    run.add_argument("--sample-pipe", default="u_pipe0")
    run.add_argument("--out", type=pathlib.Path, required=True)

    check = commands.add_parser("check-scan")
    check.add_argument("--run", type=pathlib.Path, required=True)
    check.add_argument("--reference", type=pathlib.Path, required=True)
    check.add_argument("--known-bad", action="store_true")

    args = parser.parse_args()
    if args.command == "cells":
        write_cells(args)
    elif args.command == "prepare" and args.test == "power":
        prepare_power(args)
    elif args.command == "prepare":
        prepare(args)
    else:
        sys.exit(check_scan(args))


if __name__ == "__main__":
    main()
