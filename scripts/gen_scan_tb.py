import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
FLOP_OUTPUTS = ("QN", "Q")


class ChainError(Exception):
    pass


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.loads = {}
        self.alias = {}

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def split_statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)


def expand_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        low = int(tokens[position + 3])
        return high, low, position + 5
    return None, None, position


# bits of one connection, most significant first
def parse_net_list(tokens, module):
    bits = []
    position = 0
    if tokens and tokens[0] == "{":
        tokens = tokens[1:-1]
    while position < len(tokens):
        token = tokens[position]
        if token == ",":
            position += 1
            continue
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b" and not re.search(r"[xz]", digits, re.I):
                bits.extend("1'b" + digit for digit in digits.rjust(int(size), "0"))
            else:
                number = int(digits, {"h": 16, "d": 10, "o": 8, "b": 2}[base])
                bits.extend("1'b" + digit for digit in format(number, "0%db" % int(size)))
            position += 1
            continue
        name = clean(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == ":":
                high = int(tokens[position + 1])
                low = int(tokens[position + 3])
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (name, index) for index in range(high, low + step, step))
                position += 5
            else:
                bits.append("%s[%s]" % (name, tokens[position + 1]))
                position += 3
        elif name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            bits.extend("%s[%d]" % (name, index) for index in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


def parse_netlists(paths):
    modules = {}
    module = None
    for path in paths:
        with open(path) as source:
            text = source.read()
        for statement in split_statements(text):
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "module":
                module = Module(clean(statement[1]))
                modules[module.name] = module
                module.ports = [clean(token) for token in statement[2:] if token not in "(),"]
            elif keyword == "endmodule":
                module = None
            elif module is None:
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                high, low, position = expand_range(statement, 1)
                for token in statement[position:]:
                    if token == ",":
                        continue
                    name = clean(token)
                    if high is not None:
                        module.widths[name] = (high, low)
                    if keyword != "wire":
                        module.directions[name] = keyword
            elif keyword == "assign":
                equal = statement.index("=")
                left = parse_net_list(statement[1:equal], module)
                right = parse_net_list(statement[equal + 1:], module)
                for target, source_bit in zip(left, right):
                    module.alias[target] = source_bit
            else:
                parse_instance(module, statement)
    return modules


def parse_instance(module, statement):
    master = statement[0]
    name = clean(statement[1])
    if statement[2] != "(":
        raise ChainError("unparsed statement in %s: %s" % (module.name, " ".join(statement[:8])))
    pins = {}
    position = 3
    while position < len(statement):
        if statement[position] == ".":
            pin = clean(statement[position + 1])
            start = position + 3
            end = start
            depth = 1
            while depth:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                end += 1
            pins[pin] = statement[start:end - 1]
            position = end
        else:
            position += 1
    module.instances.append((master, name, pins))


def link(modules):
    for module in modules.values():
        module.pin_nets = []
        for index, (master, name, pins) in enumerate(module.instances):
            nets = {}
            inner = modules.get(master)
            for pin, tokens in pins.items():
                bits = parse_net_list(tokens, module)
                width = len(bits)
                for offset, bit in enumerate(bits):
                    if inner is not None and pin in inner.widths:
                        high, low = inner.widths[pin]
                        pin_bit = "%s[%d]" % (pin, max(high, low) - offset)
                    else:
                        pin_bit = pin
                    net = module.root(bit)
                    nets[pin_bit] = net
                    module.loads.setdefault(net, []).append((index, pin_bit))
            module.pin_nets.append(nets)


def output_net(module, index, pin):
    return module.pin_nets[index].get(pin)


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    # chain loads reachable from a net through buffers and inverters
    def candidates(self, module, net):
        found = []
        seen = set()
        work = [(module.root(net), 0)]
        while work:
            net, parity = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in module.loads.get(net, []):
                master, name, pins = module.instances[index]
                cell = master.split("_ASAP7")[0]
                if master in self.modules:
                    if pin.startswith("scan_in"):
                        found.append(("down", index, pin, parity))
                elif pin == "SI":
                    found.append(("flop", index, pin, parity))
                elif pin == "D" and LATCH.match(cell) and "scan_lockup" in name:
                    found.append(("latch", index, pin, parity))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    after = output_net(module, index, "Y")
                    if after is not None:
                        work.append((after, parity ^ (1 if INVERTER.match(cell) else 0)))
            for port in module.ports:
                if module.directions.get(port) != "output" or not port.startswith("scan_out"):
                    continue
                for bit in self.port_bits(module, port):
                    if module.root(bit) == net:
                        found.append(("up", None, bit, parity))
        return found

    def port_bits(self, module, port):
        if port in module.widths:
            high, low = module.widths[port]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (port, index) for index in range(high, low + step, step)]
        return [port]

    # elements from a net to a scan output port of the module
    def follow(self, module, net, path):
        flops = 0
        latches = 0
        parity = 0
        items = []
        while True:
            found = self.candidates(module, net)
            if len(found) != 1:
                where = "%s net %s" % (path or module.name, net)
                if not found:
                    raise ChainError("chain breaks at %s after %d flops" % (where, flops))
                raise ChainError("chain forks at %s: %s" % (where, ", ".join(
                    "%s %s" % (kind, pin if index is None else module.instances[index][1] + "/" + pin)
                    for kind, index, pin, _ in found)))
            kind, index, pin, hop = found[0]
            parity ^= hop
            if kind == "up":
                return items, flops, latches, parity, pin
            master, name, pins = module.instances[index]
            if kind == "down":
                inner = self.modules[master]
                key = (master, pin)
                if key not in self.cache:
                    self.cache[key] = self.follow(inner, inner.root(pin), master)
                inner_items, inner_flops, inner_latches, inner_parity, out_pin = self.cache[key]
                items.append(("%s.%s" % (path, name) if path else name, master, pin, out_pin, inner_flops))
                flops += inner_flops
                latches += inner_latches
                parity ^= inner_parity
                net = output_net(module, index, out_pin)
                if net is None:
                    raise ChainError("%s/%s is not connected" % (name, out_pin))
                continue
            out_pin = next((candidate for candidate in FLOP_OUTPUTS if candidate in pins), None)
            if out_pin is None:
                raise ChainError("%s has no output pin" % name)
            if kind == "flop":
                flops += 1
                parity ^= 1 if out_pin == "QN" else 0
            else:
                latches += 1
            items.append((name, master, pin, out_pin, 1 if kind == "flop" else 0))
            net = output_net(module, index, out_pin)
            if net is None:
                raise ChainError("%s/%s is not connected" % (name, out_pin))
            if len(items) > 1000000:
                raise ChainError("chain does not end")


def trace_chains(modules, top):
    module = modules[top]
    tracer = Tracer(modules)
    chains = []
    scan_in = tracer.port_bits(module, "scan_in")
    for bit in reversed(scan_in):
        index = int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0
        items, flops, latches, parity, out = tracer.follow(module, module.root(bit), "")
        chains.append({"index": index, "in": bit, "out": out, "flops": flops, "latches": latches,
                       "parity": parity, "items": items})
    outs = [chain["out"] for chain in chains]
    if len(set(outs)) != len(outs):
        raise ChainError("two chains end on one output")
    for chain in chains:
        if chain["out"] != "scan_out[%d]" % chain["index"] and len(chains) > 1:
            raise ChainError("%s leaves on %s" % (chain["in"], chain["out"]))
    return sorted(chains, key=lambda chain: chain["index"])


# the order the flow stitched, from its chain report
def compare_stitching(path, chains):
    stitched = []
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "chain" and fields[2] == "length":
                stitched.append([])
            elif len(fields) == 3 and line.startswith("  ") and stitched:
                stitched[-1].append(fields[0].replace("\\", ""))
    if len(stitched) != len(chains):
        raise ChainError("the stitch report has %d chains, the netlist %d" % (len(stitched), len(chains)))
    for chain, names in zip(chains, stitched):
        traced = [name for name, master, pin, out_pin, flops in chain["items"] if pin in ("SI", "D")]
        if traced != names:
            where = next((index for index, pair in enumerate(zip(traced, names)) if pair[0] != pair[1]),
                         min(len(traced), len(names)))
            raise ChainError("chain %d differs from the stitch report at element %d (%s, reported %s)" % (
                chain["index"], where, traced[where] if where < len(traced) else "end",
                names[where] if where < len(names) else "end"))


def read_package(path):
    constants = {}
    with open(path) as source:
        for match in re.finditer(r"localparam\s+logic\s*\[[^\]]*\]\s*(\w+)\s*=\s*([^;]+);", source.read()):
            constants[match.group(1)] = match.group(2).strip()
    return constants


def port_declarations(module):
    lines = []
    for port in module.ports:
        width = ""
        if port in module.widths:
            width = "[%d:%d] " % module.widths[port]
        lines.append("  logic %s%s;" % (width, port))
    return lines


def write_bench(path, module, chains, constants, wait_cycles, seed):
    has_csr = "csr_req" in module.ports
    has_reg_clk = "reg_clk" in module.ports
    count = len(chains)
    longest = max(chain["flops"] for chain in chains)
    inputs = [port for port in module.ports if module.directions.get(port) == "input"]
    lines = []
    add = lines.append
    add("module scan_tb;")
    add("")
    lines.extend(port_declarations(module))
    add("")
    add("  localparam int CHAINS = %d;" % count)
    add("  localparam int LONGEST = %d;" % longest)
    add("  localparam int WAIT_CYCLES = %d;" % wait_cycles)
    add("  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(chain["flops"]) for chain in chains))
    add("  localparam bit INVERTED [CHAINS] = '{%s};" % ", ".join(str(chain["parity"]) for chain in chains))
    add("")
    add("  %s dut (" % module.name)
    add(",\n".join("    .%s(%s)" % (port, port) for port in module.ports))
    add("  );")
    add("")
    add("  int errors;")
    add("  bit [31:0] drive [CHAINS];")
    add("  bit [31:0] expect_state [CHAINS];")
    add("  bit dump [2][CHAINS][LONGEST];")
    add("")
    add("  function automatic bit [31:0] step(bit [31:0] state);")
    add("    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};")
    add("  endfunction")
    add("")
    if has_reg_clk:
        # a lockup latch on the wrong clock loses a bit once one clock reaches the hop later than the other
        add("  realtime clk_lag;")
        add("  realtime reg_clk_lag;")
        add("")
        add("  task automatic core_cycles(int count);")
        add("    repeat (count) begin")
        add("      #5ns;")
        add("      fork")
        add("        #(clk_lag) clk = 1'b1;")
        add("        #(reg_clk_lag) reg_clk = 1'b1;")
        add("      join")
        add("      #5ns;")
        add("      fork")
        add("        #(clk_lag) clk = 1'b0;")
        add("        #(reg_clk_lag) reg_clk = 1'b0;")
        add("      join")
        add("    end")
        add("  endtask")
    else:
        add("  task automatic core_cycles(int count);")
        add("    repeat (count) begin")
        add("      #5ns;")
        add("      clk = 1'b1;")
        add("      #5ns;")
        add("      clk = 1'b0;")
        add("    end")
        add("  endtask")
    add("")
    if has_csr:
        add("  task automatic register_write(bit [11:0] address, bit [31:0] data);")
        add("    csr_addr = address;")
        add("    csr_wdata = data;")
        add("    csr_write = 1'b1;")
        add("    csr_req = 1'b1;")
        add("    for (int cycle = 0; cycle < 200 && csr_ack !== 1'b1; cycle++) begin")
        add("      core_cycles(1);")
        add("    end")
        add("    if (csr_ack !== 1'b1) begin")
        add("      $error(\"no acknowledge for register 0x%03h\", address);")
        add("      errors++;")
        add("    end")
        add("    csr_req = 1'b0;")
        add("    for (int cycle = 0; cycle < 200 && csr_ack !== 1'b0; cycle++) begin")
        add("      core_cycles(1);")
        add("    end")
        add("  endtask")
        add("")
        add("  task automatic register_read(bit [11:0] address, output logic [31:0] data);")
        add("    csr_addr = address;")
        add("    csr_write = 1'b0;")
        add("    csr_req = 1'b1;")
        add("    for (int cycle = 0; cycle < 200 && csr_ack !== 1'b1; cycle++) begin")
        add("      core_cycles(1);")
        add("    end")
        add("    data = csr_rdata;")
        add("    csr_req = 1'b0;")
        add("    for (int cycle = 0; cycle < 200 && csr_ack !== 1'b0; cycle++) begin")
        add("      core_cycles(1);")
        add("    end")
        add("  endtask")
        add("")
        add("  task automatic commit_keys(bit [127:0] data_key, bit [127:0] tweak_key);")
        add("    logic [31:0] status_data;")
        add("    for (int word = 0; word < 4; word++) begin")
        add("      register_write(12'h010 + 12'(4 * word), data_key[32 * word +: 32]);")
        add("      register_write(12'h020 + 12'(4 * word), tweak_key[32 * word +: 32]);")
        add("    end")
        add("    register_write(12'h030, 32'h1);")
        add("    status_data = 32'h1;")
        add("    for (int poll = 0; poll < 100 && status_data[0] !== 1'b0; poll++) begin")
        add("      register_read(12'h008, status_data);")
        add("    end")
        add("    if (status_data[0] !== 1'b0) begin")
        add("      $error(\"key commit still pending, STATUS %h\", status_data);")
        add("      errors++;")
        add("    end")
        add("  endtask")
    else:
        add("  task automatic broadcast(bit [1:0] kind, bit [4:0] address, bit [31:0] data);")
        add("    bc_valid = 1'b1;")
        add("    bc_kind = kind;")
        add("    bc_addr = address;")
        add("    bc_data = data;")
        add("    core_cycles(1);")
        add("    bc_valid = 1'b0;")
        add("  endtask")
        add("")
        add("  task automatic commit_keys(bit [127:0] data_key, bit [127:0] tweak_key);")
        add("    for (int word = 0; word < 4; word++) begin")
        add("      broadcast(%s, %s + 5'(word), data_key[32 * word +: 32]);" %
            (constants["BC_CFG_WRITE"], constants["CFG_DATA_KEY0"]))
        add("      broadcast(%s, %s + 5'(word), tweak_key[32 * word +: 32]);" %
            (constants["BC_CFG_WRITE"], constants["CFG_TWEAK_KEY0"]))
        add("    end")
        add("    broadcast(%s, 5'd0, 32'd0);" % constants["BC_KEY_COMMIT"])
        add("    for (int cycle = 0; cycle < 50 && key_pending !== 1'b1; cycle++) begin")
        add("      core_cycles(1);")
        add("    end")
        add("    if (key_pending !== 1'b1) begin")
        add("      $error(\"key commit not taken\");")
        add("      errors++;")
        add("    end")
        add("    for (int cycle = 0; cycle < 5000 && key_pending !== 1'b0; cycle++) begin")
        add("      core_cycles(1);")
        add("    end")
        add("    if (key_pending !== 1'b0) begin")
        add("      $error(\"key commit still pending\");")
        add("      errors++;")
        add("    end")
        add("  endtask")
    add("")
    add("  task automatic functional_reset;")
    add("    test_mode = 1'b0;")
    add("    scan_en = 1'b0;")
    add("    rst_n = 1'b0;")
    if "reg_rst_n" in module.ports:
        add("    reg_rst_n = 1'b0;")
    add("    core_cycles(40);")
    add("    rst_n = 1'b1;")
    if "reg_rst_n" in module.ports:
        add("    reg_rst_n = 1'b1;")
    add("    core_cycles(20);")
    add("  endtask")
    add("")
    add("  task automatic scan_entry;")
    add("    test_mode = 1'b1;")
    add("    core_cycles(WAIT_CYCLES);")
    add("    scan_en = 1'b1;")
    add("  endtask")
    add("")
    add("  task automatic take_dump(int which);")
    add("    for (int cycle = 0; cycle < LONGEST; cycle++) begin")
    add("      for (int chain = 0; chain < CHAINS; chain++) begin")
    add("        dump[which][chain][cycle] = scan_out[chain] === 1'b1;")
    add("        if (cycle < LENGTH[chain] && scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin")
    add("          if (errors < 20) begin")
    add("            $error(\"dump %0d: chain %0d bit %0d is %b\", which, chain, cycle, scan_out[chain]);")
    add("          end")
    add("          errors++;")
    add("        end")
    add("      end")
    add("      core_cycles(1);")
    add("    end")
    add("  endtask")
    add("")
    add("  initial begin")
    for port in inputs:
        if port in ("rst_n", "reg_rst_n", "tap_trst_n"):
            continue
        add("    %s = '0;" % port)
    if "tap_trst_n" in module.ports:
        add("    tap_trst_n = 1'b0;")
    for port in ("sched_rsp_ready", "host_rsp_ready", "evt_ready"):
        if port in inputs:
            add("    %s = 1'b1;" % port)
    add("    errors = 0;")
    if has_reg_clk:
        add("    clk_lag = 0ns;")
        add("    reg_clk_lag = 0ns;")
    add("    functional_reset;")
    add("")
    add("    // flush every chain, at the top with each clock in turn 2 ns behind the other")
    add("    scan_entry;")
    if has_reg_clk:
        add("    for (int pass = 0; pass < 3; pass++) begin")
        add("      clk_lag = pass == 2 ? 2ns : 0ns;")
        add("      reg_clk_lag = pass == 1 ? 2ns : 0ns;")
        add("      flush(pass);")
        add("    end")
        add("    clk_lag = 0ns;")
        add("    reg_clk_lag = 0ns;")
    else:
        add("    flush(0);")
    add("")
    add("    // dumps after two keys")
    add("    for (int which = 0; which < 2; which++) begin")
    add("      functional_reset;")
    add("      if (which == 0) begin")
    add("        commit_keys(128'h2b7e1516_28aed2a6_abf71588_09cf4f3c, 128'h000102030405060708090a0b0c0d0e0f);")
    add("      end else begin")
    add("        commit_keys(128'hd4c3b2a1_f0e0d0c0_b0a09080_70605040, 128'hffeeddccbbaa99887766554433221100);")
    add("      end")
    add("      core_cycles(400);")
    add("      scan_entry;")
    add("      take_dump(which);")
    add("    end")
    add("    for (int chain = 0; chain < CHAINS; chain++) begin")
    add("      for (int cycle = 0; cycle < LENGTH[chain]; cycle++) begin")
    add("        if (dump[0][chain][cycle] != dump[1][chain][cycle]) begin")
    add("          if (errors < 40) begin")
    add("            $error(\"chain %0d bit %0d differs between the two keys\", chain, cycle);")
    add("          end")
    add("          errors++;")
    add("        end")
    add("      end")
    add("    end")
    add("    if (errors != 0) begin")
    add("      $error(\"scan check failed: %0d errors\", errors);")
    add("    end else begin")
    add("      $display(\"scan check passed: %0d chains, longest %0d flops\", CHAINS, LONGEST);")
    add("    end")
    add("    $finish;")
    add("  end")
    add("")
    add("  task automatic flush(int pass);")
    add("    int earlier;")
    add("    earlier = errors;")
    add("    for (int chain = 0; chain < CHAINS; chain++) begin")
    add("      drive[chain] = 32'h%08x ^ (32'(chain) * 32'h9e3779b9) ^ 32'(pass);" % (seed & 0xffffffff))
    add("      expect_state[chain] = drive[chain];")
    add("    end")
    add("    for (int cycle = 1; cycle <= 2 * LONGEST; cycle++) begin")
    add("      for (int chain = 0; chain < CHAINS; chain++) begin")
    add("        scan_in[chain] = drive[chain][0];")
    add("        drive[chain] = step(drive[chain]);")
    add("      end")
    add("      core_cycles(1);")
    add("      for (int chain = 0; chain < CHAINS; chain++) begin")
    add("        if (cycle >= LENGTH[chain] && cycle < 2 * LENGTH[chain]) begin")
    add("          if (scan_out[chain] !== (expect_state[chain][0] ^ INVERTED[chain])) begin")
    add("            if (errors < 20) begin")
    add("              $error(\"chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain],")
    add("                     expect_state[chain][0] ^ INVERTED[chain]);")
    add("            end")
    add("            errors++;")
    add("          end")
    add("          expect_state[chain] = step(expect_state[chain]);")
    add("        end")
    add("      end")
    add("    end")
    add("    $display(\"flush %0d (clk %0.1f ns late, reg_clk %0.1f ns late): %0d chains, %0d mismatches\", pass, clk_lag / 1ns, reg_clk_lag / 1ns, CHAINS, errors - earlier);" if has_reg_clk else "    $display(\"flush: %0d chains, %0d mismatches\", CHAINS, errors - earlier);")
    add("  endtask")
    add("")
    add("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="scan shift testbench from a stitched netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--package", default="rtl/ime_pkg.sv")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--stitch-report")
    parser.add_argument("--wait", type=int, default=64)
    parser.add_argument("--seed", type=int, default=0x5eed1234)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = parse_netlists(arguments.netlists)
        if arguments.top not in modules:
            raise ChainError("no module %s in the netlists" % arguments.top)
        link(modules)
        chains = trace_chains(modules, arguments.top)
        if arguments.stitch_report:
            compare_stitching(arguments.stitch_report, chains)
    except (ChainError, OSError, ValueError, IndexError, KeyError) as error:
        print("scan chains: %s" % error, file=sys.stderr)
        return 1

    with open(arguments.report, "w") as report:
        for chain in chains:
            report.write("chain %d %s to %s: %d flops, %d lockup latches, output %s\n" % (
                chain["index"], chain["in"], chain["out"], chain["flops"], chain["latches"],
                "inverted" if chain["parity"] else "true"))
            for name, master, pin, out_pin, flops in chain["items"]:
                report.write("  %s %s %s %s %d\n" % (name, master, pin, out_pin, flops))
    for chain in chains:
        print("chain %d: %d flops, %d lockup latches, output %s" % (
            chain["index"], chain["flops"], chain["latches"], "inverted" if chain["parity"] else "true"))
    if any(chain["flops"] == 0 for chain in chains):
        print("scan chains: a chain without flops", file=sys.stderr)
        return 1
    write_bench(arguments.bench, modules[arguments.top], chains,
                read_package(arguments.package), arguments.wait, arguments.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
