#!/usr/bin/env python3
"""Compares the multiplier product registers of the final netlist with the RTL over every operand value."""

import argparse
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from checklib import finish, main_of, run_logged, table
from scan_shift import read_netlist

# Modules with product registers, by instance
MULTIPLIERS = [
    ("u_code_mult", "acq_code_mult.sv"),
    ("u_fft.u_tw1", "acq_fft_twiddle.sv"),
    ("u_fft.u_tw2", "acq_fft_twiddle.sv"),
    ("u_fft.u_tw3", "acq_fft_twiddle.sv"),
    ("u_fold", "acq_fold.sv"),
]

# The twiddle multipliers take in_re and in_im from the stage register of the BF2II
# butterfly before them, as connected in acq_fft.
PORT_REGISTERS = {
    "u_fft.u_tw1": {"in_re": "u_fft.u_bf2.out_re", "in_im": "u_fft.u_bf2.out_im"},
    "u_fft.u_tw2": {"in_re": "u_fft.u_bf4.out_re", "in_im": "u_fft.u_bf4.out_im"},
    "u_fft.u_tw3": {"in_re": "u_fft.u_bf6.out_re", "in_im": "u_fft.u_bf6.out_im"},
}

# Bit 0 of a + b equals bit 0 of a - b, so where the fold registers both in one block,
# synthesis keeps one flop for the two.
SAME_LOW_BITS = {
    "u_fold.sum_re_s4": "u_fold.diff_re_s4",
    "u_fold.sum_im_s4": "u_fold.diff_im_s4",
}

# A twiddle register holds only the ROM words of its stage. Where synthesis has dropped
# or merged twiddle bits, the pair is enumerated over the values that the RTL module
# takes from reset through a whole turn of its position counter.
TWIDDLE_STAGES = {"u_fft.u_tw1": 1, "u_fft.u_tw2": 2, "u_fft.u_tw3": 3}
TWIDDLE_REGISTERS = ("twiddle_re_s0", "twiddle_im_s0")
TWIDDLE_CYCLES = 260

SCAN_ENABLE_PORT = "scan_en"


def bit_name(register, bit):
    return f"{register}[{bit}]"


# Liberty

def read_liberty(path):
    """Cells as {name: {"pins": {pin: (direction, function)}, "ff": next_state or None}}."""
    if not os.path.isfile(path):
        sys.exit(f"no Liberty file {path}")
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    cells, path_stack, index = {}, [], 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            path_stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[index + 2].strip('"')
            kinds = [kind for kind, _ in path_stack]
            if kinds == ["library", "cell", "pin"] and token in ("direction", "function"):
                cell, pin = path_stack[1][1], path_stack[2][1]
                direction, function = cells[cell]["pins"].get(pin, (None, None))
                cells[cell]["pins"][pin] = (value if token == "direction" else direction,
                                            value if token == "function" else function)
            elif kinds == ["library", "cell", "ff"] and token == "next_state":
                cells[path_stack[1][1]]["ff"] = value
            index += 3
        elif following == "(":
            close = tokens.index(")", index)
            argument = "".join(tokens[index + 2:close]).strip('"')
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                path_stack.append((token, argument))
                kinds = [kind for kind, _ in path_stack]
                if kinds == ["library", "cell"]:
                    cells[argument] = {"pins": {}, "ff": None, "sequential": False}
                elif kinds[:2] == ["library", "cell"] and len(kinds) == 3 and token in ("ff", "latch", "statetable"):
                    cells[path_stack[1][1]]["sequential"] = True
                index = close + 2
            else:
                index = close + 1
        else:
            index += 1
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells


def parse_function(text):
    """A Liberty function as a tree: ("var", name), ("const", 0 or 1), ("not", x), ("and" | "or" | "xor", x, y)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                sys.exit(f"cannot read the Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            sys.exit(f"cannot read the Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        sys.exit(f"cannot read the Liberty function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def to_c(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "ONES" if tree[1] else "(word)0"
    if kind == "not":
        return f"~{to_c(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_c(tree[1], names)} {operator} {to_c(tree[2], names)})"


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    return set().union(*(variables(child) for child in tree[1:] if isinstance(child, tuple)))


def loads_data_pin(cell, model):
    """True when the flop loads D whenever its scan enable pin, if it has one, is low."""
    if not model["ff"]:
        return False
    tree = parse_function(model["ff"])
    names = sorted(variables(tree) | {"D"})
    for mask in range(1 << len(names)):
        values = {name: (mask >> index) & 1 for index, name in enumerate(names)}
        values["SCE"] = 0
        if evaluate(tree, values) != values["D"]:
            return False
    return True


# RTL

def rtl_products(path):
    """Product registers of a module: {product: (operand, operand, cast width)} and the widths
    and signedness of every name that they use."""
    text = re.sub(r"//.*", "", open(path).read())
    products = {}
    for product, cast, left, right in re.findall(
            r"(\w+)\s*<=\s*(?:(\d+)'\()?\s*(\w+)\s*\*\s*(\w+)\s*\)?\s*;", text):
        products[product] = (left, right, int(cast) if cast else None)
    if not products:
        sys.exit(f"{path}: no product register")
    declared = {}
    for name in {name for entry in products.items() for name in (entry[0], *entry[1][:2])}:
        found = re.search(rf"\blogic\s+(signed\s+)?\[(\d+):0\]\s+{name}\b", text)
        if not found:
            sys.exit(f"{path}: no declaration of {name}")
        declared[name] = (int(found.group(2)) + 1, bool(found.group(1)))
    return products, declared


def check_low_bits(rtl_folder, registers):
    """Stops unless each register and its SAME_LOW_BITS partner are a + b and a - b of one block."""
    files = dict(MULTIPLIERS)
    for register in registers:
        instance, name = register.rsplit(".", 1)
        partner = SAME_LOW_BITS[register].rsplit(".", 1)[1]
        text = re.sub(r"//.*", "", open(f"{rtl_folder}/{files[instance]}").read())
        for block in text.split("always_ff")[1:]:
            found = re.search(rf"\b{name}\s*<=\s*([^;]+?)\s*\+\s*([^;]+?)\s*;", block)
            if found and re.search(rf"\b{partner}\s*<=\s*{re.escape(found.group(1))}\s*-\s*"
                                   rf"{re.escape(found.group(2))}\s*;", block):
                break
        else:
            sys.exit(f"{register} has no flop of bit 0, and the RTL does not register it as a + b "
                     f"beside {partner} as a - b")


def twiddle_values(stages, rtl_folder, out, timeout):
    """The (twiddle_re_s0, twiddle_im_s0) pairs of each stage's RTL twiddle multiplier."""
    lines = ["module twiddle_values_tb;", "  logic clk = 1'b0;", "  logic rst_n = 1'b1;"]
    for stage in stages:
        lines += [f"  acq_fft_twiddle #(.STAGE({stage})) u_stage{stage} (",
                  "    .clk(clk), .rst_n(rst_n), .in_start(1'b0), .in_inverse(1'b0),",
                  "    .in_re(12'sd0), .in_im(12'sd0), .out_start(), .out_inverse(), .out_re(), .out_im());"]
    lines += ["  initial begin", "    #1 rst_n = 1'b0;", "    #1 rst_n = 1'b1;",
              f"    repeat ({TWIDDLE_CYCLES}) begin"]
    lines += [f'      $display("STAGE {stage} %h %h", u_stage{stage}.{TWIDDLE_REGISTERS[0]}, '
              f'u_stage{stage}.{TWIDDLE_REGISTERS[1]});' for stage in stages]
    lines += ["      #1 clk = 1'b1;", "      #1 clk = 1'b0;", "    end", '    $display("VALUES DONE");',
              "    $finish;", "  end", "endmodule"]
    bench = f"{out}/multiplier_cones_twiddle_tb.sv"
    with open(bench, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    program = f"{out}/multiplier_cones_twiddle.vvp"
    output = run_logged([["iverilog", "-g2012", "-o", program, bench, f"{rtl_folder}/acq_fft_twiddle.sv",
                          f"{rtl_folder}/acq_fft_twiddle_rom.sv"], ["vvp", "-n", program]],
                        f"{out}/multiplier_cones_twiddle.log", timeout)
    if "VALUES DONE" not in output:
        sys.exit(f"the twiddle simulation did not finish, see {out}/multiplier_cones_twiddle.log")
    values = {stage: set() for stage in stages}
    for stage, real, imaginary in re.findall(r"^STAGE (\d+) (\w+) (\w+)$", output, re.M):
        if not re.fullmatch(r"[0-9a-f]+ [0-9a-f]+", f"{real} {imaginary}"):
            sys.exit(f"stage {stage} twiddle is unknown ({real} {imaginary}), see {out}/multiplier_cones_twiddle.log")
        values[int(stage)].add((int(real, 16), int(imaginary, 16)))
    return {stage: sorted(pairs) for stage, pairs in values.items()}


# Netlist

class Netlist:
    def __init__(self, path, top, cells):
        if not os.path.isfile(path):
            sys.exit(f"no netlist {path}")
        self.ports, instances, self.alias = read_netlist(path, top)
        self.cells = cells
        self.instances = {}
        self.driver = {}
        for cell, instance, pins in instances:
            self.instances[instance] = (cell, pins)
            model = cells.get(cell)
            for pin, net in pins.items():
                if model and model["pins"].get(pin, ("",))[0] == "output":
                    if self.root(net) in self.driver:
                        sys.exit(f"net {net} has two drivers")
                    self.driver[self.root(net)] = (instance, pin)
        self.flops = {}
        for instance, (cell, pins) in self.instances.items():
            if cells.get(cell, {}).get("sequential") and "D" in pins:
                self.flops.setdefault(re.sub(r"\$.*$", "", instance), []).append(instance)

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def cone(self, nets):
        """Cells between the given nets and the flops, ports and ties that they read, in
        evaluation order, and the flop outputs that they read."""
        order, inputs, done, active = [], {}, set(), set()

        def visit(net):
            net = self.root(net)
            if net in done:
                return
            if net in ("1'b0", "1'b1"):
                done.add(net)
                return
            if net not in self.driver:
                where = "the input port" if net in self.ports else "the undriven net, or a net of a macro,"
                sys.exit(f"a product cone reaches {where} {net}")
            instance, pin = self.driver[net]
            cell, pins = self.instances[instance]
            model = self.cells[cell]
            if model["sequential"]:
                function = model["pins"][pin][1]
                if function not in ("IQ", "IQN"):
                    sys.exit(f"{instance}: output {pin} is neither the state nor its inverse")
                inputs[net] = (re.sub(r"\$.*$", "", instance), function == "IQN")
                done.add(net)
                return
            if net in active:
                sys.exit(f"a product cone has a combinational loop through {instance}")
            active.add(net)
            function = model["pins"][pin][1]
            if function is None:
                sys.exit(f"{cell}: output {pin} has no function in the Liberty")
            tree = parse_function(function)
            for name in sorted(variables(tree)):
                if name not in pins:
                    sys.exit(f"{instance}: input {name} is not connected")
                visit(pins[name])
            active.discard(net)
            done.add(net)
            order.append((net, tree, {name: self.root(pins[name]) for name in variables(tree)}))

        for net in nets:
            visit(net)
        return order, inputs

    def scan_enable_source(self, net):
        """The port that drives a scan enable pin through buffers, and whether it arrives inverted."""
        inverted = False
        for _ in range(64):
            net = self.root(net)
            if net in self.ports:
                return net, inverted
            if net not in self.driver:
                return net, inverted
            instance, pin = self.driver[net]
            cell, pins = self.instances[instance]
            tree = parse_function(self.cells[cell]["pins"][pin][1] or "0")
            if tree[0] == "not" and tree[1][0] == "var":
                inverted, tree = not inverted, tree[1]
            if tree[0] != "var":
                return f"{instance} ({cell})", inverted
            net = pins[tree[1]]
        return net, inverted


# Operand values

def enumeration(netlist, instance, operands, declared, signed, twiddles):
    """Axes of operand values, each a list of (RTL value, {flop: bit}) with the operand
    positions that it gives, or None and the reason."""
    axes = []
    for operand in dict.fromkeys(operands):
        register = PORT_REGISTERS.get(instance, {}).get(operand, f"{instance}.{operand}")
        width = declared[operand][0]
        owners = [position for position, name in enumerate(operands) if name == operand]

        def value(raw):
            return raw - (1 << width) if signed and raw >> (width - 1) & 1 else raw

        flops, missing = [], []
        for bit in range(width):
            flop = bit_name(register, bit)
            if flop not in netlist.flops and bit == 0 and register in SAME_LOW_BITS:
                flop = bit_name(SAME_LOW_BITS[register], bit)
            (flops if flop in netlist.flops else missing).append(flop)
        if not missing:
            entries = [(value(raw), {flop: raw >> bit & 1 for bit, flop in enumerate(flops)})
                       for raw in range(1 << width)]
            borrowed = [flop for bit, flop in enumerate(flops) if flop != bit_name(register, bit)]
            axes.append((owners, entries, f"{operand}: all {1 << width}" +
                         "".join(f", bit 0 from {flop}" for flop in borrowed)))
        elif instance in TWIDDLE_STAGES and operand in TWIDDLE_REGISTERS:
            entries = []
            for pair in twiddles[TWIDDLE_STAGES[instance]]:
                bits = {bit_name(f"{instance}.{name}", bit): raw >> bit & 1
                        for name, raw in zip(TWIDDLE_REGISTERS, pair) for bit in range(declared[name][0])}
                entries.append((value(pair[TWIDDLE_REGISTERS.index(operand)]), bits))
            axes.append((owners, entries, f"{operand}: {len(entries)} RTL values"))
        else:
            return None, f"no flop for {', '.join(missing)}"
    return sorted(axes, key=lambda axis: -len(axis[1])), None


# Simulation

def c_program(order, inputs, outputs, axes, product_width, result_width, signed):
    """Bit-parallel simulation of one cone against the RTL product. The inner axis fills
    the 64 lanes of a word, and the outer axis, if any, is the same in every lane."""
    inner_owners, inner, _ = axes[0]
    outer = axes[1][1] if len(axes) > 1 else [(0, {})]
    input_nets = sorted(inputs)
    position = {net: index for index, net in enumerate(input_nets)}
    names = {net: f"in[{index}]" for index, net in enumerate(input_nets)}
    names.update({net: f"g{index}" for index, (net, _, _) in enumerate(order)})
    names.update({"1'b0": "(word)0", "1'b1": "ONES"})

    unset = sorted({inputs[net][0] for net in input_nets
                    if inputs[net][0] not in inner[0][1] and inputs[net][0] not in outer[0][1]})
    if unset:
        return None, f"the cone reads {', '.join(unset)}, which no operand gives"

    def packed(entries):
        words = []
        for _, bits in entries:
            word = 0
            for net in input_nets:
                flop, inverted = inputs[net]
                if flop in bits:
                    word |= (bits[flop] ^ inverted) << position[net]
            words.append(f"{word}u")
        return ", ".join(words)

    def operand(role):
        return "inner_value[v]" if role in inner_owners else "outer_value[j]"

    result_mask = (1 << result_width) - 1
    extend = (f"  if (p >> {result_width - 1} & 1) p |= ~(uint64_t){result_mask}u;"
              if result_width < product_width and signed else "")
    gates = "\n".join(f"  word {names[net]} = {to_c(tree, {pin: names[net] for pin, net in pins.items()})};"
                      for net, tree, pins in order)
    results = "\n".join(f"  out[{index}] = {names[net]};" for index, (_, net) in enumerate(outputs))
    source = f"""#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>

typedef uint64_t word;
#define ONES (~(word)0)
#define INNER {len(inner)}L
#define OUTER {len(outer)}L
#define INPUTS {max(len(input_nets), 1)}
#define OUTPUTS {len(outputs)}
#define WIDTH {product_width}

static const uint64_t inner_bits[INNER] = {{{packed(inner)}}};
static const int64_t inner_value[INNER] = {{{", ".join(str(value) for value, _ in inner)}}};
static const uint64_t outer_bits[OUTER] = {{{packed(outer)}}};
static const int64_t outer_value[OUTER] = {{{", ".join(str(value) for value, _ in outer)}}};
static const int output_bit[OUTPUTS] = {{{", ".join(str(bit) for bit, _ in outputs)}}};

static uint64_t reference(int64_t a, int64_t b)
{{
  uint64_t p = (uint64_t)(a * b) & {result_mask}u;
{extend}
  return p & {(1 << product_width) - 1}u;
}}

static void cone(const word *in, word *out)
{{
{gates}
{results}
}}

int main(void)
{{
  long chunks = (INNER + 63) / 64;
  word *lanes = calloc(chunks * INPUTS, sizeof(word));
  word in[INPUTS], out[OUTPUTS], expected[WIDTH];
  uint64_t misses[OUTPUTS] = {{0}}, ones = 0, zeros = 0;
  int64_t first[OUTPUTS][2];

  for (long v = 0; v < INNER; v++)
    for (int i = 0; i < INPUTS; i++)
      lanes[v / 64 * INPUTS + i] |= (word)(inner_bits[v] >> i & 1) << (v % 64);

  for (long j = 0; j < OUTER; j++) {{
    for (long chunk = 0; chunk < chunks; chunk++) {{
      long start = chunk * 64;
      int count = INNER - start < 64 ? (int)(INNER - start) : 64;
      word valid = count == 64 ? ONES : (((word)1 << count) - 1);
      for (int i = 0; i < INPUTS; i++)
        in[i] = lanes[chunk * INPUTS + i] | ((outer_bits[j] >> i & 1) ? ONES : 0);
      cone(in, out);

      for (int k = 0; k < WIDTH; k++)
        expected[k] = 0;
      for (int lane = 0; lane < count; lane++) {{
        long v = start + lane;
        uint64_t p = reference({operand(0)}, {operand(1)});
        ones |= p;
        zeros |= ~p;
        for (int k = 0; k < WIDTH; k++)
          expected[k] |= (word)(p >> k & 1) << lane;
      }}

      for (int k = 0; k < OUTPUTS; k++) {{
        word wrong = (out[k] ^ expected[output_bit[k]]) & valid;
        if (wrong && !misses[k]) {{
          long v = start + __builtin_ctzll(wrong);
          first[k][0] = {operand(0)};
          first[k][1] = {operand(1)};
        }}
        misses[k] += __builtin_popcountll(wrong);
      }}
    }}
  }}

  for (int k = 0; k < OUTPUTS; k++)
    printf("BIT %d MISSES %llu A %lld B %lld\\n", output_bit[k], (unsigned long long)misses[k],
           misses[k] ? (long long)first[k][0] : 0LL, misses[k] ? (long long)first[k][1] : 0LL);
  printf("ONES %llu ZEROS %llu VECTORS %llu\\n", (unsigned long long)ones, (unsigned long long)zeros,
         (unsigned long long)(INNER * OUTER));
  return 0;
}}
"""
    return source, None


def simulate(name, source, out, timeout):
    """Compiles and runs one cone's program: {bit: (misses, a, b)}, the bits that the RTL
    product ever sets and clears, the vectors and the time."""
    started = time.monotonic()
    base = f"{out}/multiplier_cones/{name}"
    with open(f"{base}.c", "w") as stream:
        stream.write(source)
    output = run_logged([["gcc", "-O2", "-o", base, f"{base}.c"], [base]], f"{base}.log", timeout)
    found = re.search(r"^ONES (\d+) ZEROS (\d+) VECTORS (\d+)$", output, re.M)
    if not found:
        sys.exit(f"{name}: the simulation did not finish, see {base}.log")
    bits = {}
    for bit, misses, a, b in re.findall(r"^BIT (\d+) MISSES (\d+) A (-?\d+) B (-?\d+)$", output, re.M):
        count, first_a, first_b = bits.get(int(bit), (0, int(a), int(b)))
        bits[int(bit)] = (count + int(misses), first_a if count else int(a), first_b if count else int(b))
    return bits, int(found.group(1)), int(found.group(2)), int(found.group(3)), time.monotonic() - started


# Undecided points of the sign-off command's RTL check

def read_points(path):
    if not os.path.isfile(path):
        sys.exit(f"no list of compare points {path}")
    undecided, rtl_only = [], []
    for line in open(path):
        line = line.strip()
        if line.startswith("undecided registers "):
            undecided.append(line.split()[-1])
        elif line.startswith("only in the RTL: "):
            rtl_only.append(line.split()[-1])
        elif line:
            sys.exit(f"{path}: cannot read '{line}'")
    return undecided, rtl_only


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, help="the kit's typical standard cell Liberty")
    parser.add_argument("--rtl", required=True, help="folder of the RTL")
    parser.add_argument("--points", required=True, help="compare points that the sign-off command left")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    started = time.monotonic()
    os.makedirs(f"{options.out}/multiplier_cones", exist_ok=True)

    undecided, rtl_only = read_points(options.points)
    cells = read_liberty(options.liberty)
    netlist = Netlist(options.netlist, options.top, cells)

    # Product registers and their flops
    groups = []
    for instance, file_name in MULTIPLIERS:
        path = f"{options.rtl}/{file_name}"
        if not os.path.isfile(path):
            sys.exit(f"no RTL file {path}")
        products, declared = rtl_products(path)
        for product, (left, right, cast) in products.items():
            width = declared[product][0]
            if max(declared[left][0], declared[right][0]) > 31 or width > 62:
                sys.exit(f"{instance}.{product}: operands wider than 31 bits")
            register = f"{instance}.{product}"
            present = [bit for bit in range(width) if bit_name(register, bit) in netlist.flops]
            if not present:
                sys.exit(f"no flop of {register} in the netlist")
            signed = declared[left][1] and declared[right][1]
            groups.append((register, instance, (left, right), declared, width, cast or width, signed, present))

    # Operands with bits that synthesis removed
    stages = set()
    for _, instance, _, declared, *_ in groups:
        if instance in TWIDDLE_STAGES and any(bit_name(f"{instance}.{name}", bit) not in netlist.flops
                                              for name in TWIDDLE_REGISTERS for bit in range(declared[name][0])):
            stages.add(TWIDDLE_STAGES[instance])
    twiddles = twiddle_values(sorted(stages), options.rtl, options.out, options.timeout) if stages else {}
    check_low_bits(options.rtl, [register for register in SAME_LOW_BITS
                                 if bit_name(register, 0) not in netlist.flops])

    # Flops and cones
    problems, jobs, shapes = {}, {}, {}
    for register, instance, operands, declared, width, result_width, signed, present in groups:
        outputs = []
        for bit in present:
            for flop in netlist.flops[bit_name(register, bit)]:
                cell, pins = netlist.instances[flop]
                if not loads_data_pin(cell, cells[cell]):
                    problems[bit_name(register, bit)] = f"{flop}: {cell} does not load D with its scan enable low"
                if "SCE" in pins:
                    source, inverted = netlist.scan_enable_source(pins["SCE"])
                    if source != SCAN_ENABLE_PORT or inverted:
                        problems[bit_name(register, bit)] = (f"{flop}: SCE comes from "
                                                             f"{'inverted ' if inverted else ''}{source}")
                outputs.append((bit, netlist.root(pins["D"])))
        order, inputs = netlist.cone([net for _, net in outputs])
        axes, reason = enumeration(netlist, instance, operands, declared, signed, twiddles)
        source = None
        if axes:
            source, reason = c_program(order, inputs, outputs, axes, width, result_width, signed)
        shapes[register] = (len(inputs), len(order), " x ".join(axis[2] for axis in axes) if axes else "-", reason)
        if source:
            jobs[register] = source

    with ThreadPoolExecutor(max_workers=max(1, min(options.jobs, 4))) as pool:
        futures = {register: pool.submit(simulate, register, source, options.out, options.timeout)
                   for register, source in jobs.items()}
        results = {register: future.result() for register, future in futures.items()}

    # Verdict per bit
    rows, details, decided, missed = [], [], set(), set()
    for register, instance, operands, declared, width, _, signed, present in groups:
        inputs, cells_in_cone, domain, reason = shapes[register]
        absent = [bit for bit in range(width) if bit not in present]
        if register not in results:
            missed.update(bit_name(register, bit) for bit in present)
            details.append(f"{register}: not decided, {reason}")
            rows.append((register, str(inputs), str(cells_in_cone), domain, "-", "0", str(len(present)), "-", "-"))
            continue
        bits, ones, zeros, vectors, seconds = results[register]
        if sorted(bits) != present:
            sys.exit(f"{register}: the simulation gave bits {sorted(bits)}, not {present}")
        wrong = {bit: entry for bit, entry in bits.items() if entry[0]}
        for bit in present:
            (missed if bit in wrong else decided).add(bit_name(register, bit))
        for bit, (count, a, b) in sorted(wrong.items()):
            details.append(f"{bit_name(register, bit)}: {count} wrong vectors, first at "
                           f"{operands[0]} = {a}, {operands[1]} = {b}")
        constant = []
        for bit in absent:
            if not ones >> bit & 1:
                decided.add(bit_name(register, bit))
                constant.append(str(bit))
            elif not zeros >> bit & 1:
                missed.add(bit_name(register, bit))
                details.append(f"{bit_name(register, bit)}: no flop, but 1 in the RTL, not the reset value 0")
            else:
                details.append(f"{bit_name(register, bit)}: no flop and not constant in the RTL, so not a "
                               f"register of the netlist and not decided here")
        rows.append((register, str(inputs), str(cells_in_cone), domain, str(vectors),
                     str(len(present) - len(wrong)), str(len(wrong)), ", ".join(constant) or "-", f"{seconds:.1f}"))

    # The sign-off command's list
    missed |= set(problems)
    decided -= missed
    uncovered = [point for point in undecided if point not in decided and point not in missed]
    misses = len(missed) + len(uncovered)
    lines = [f"Product registers of {options.netlist} against the RTL in {options.rtl}, over every operand",
             "value, with the cones cut at the flops. The cones start at D, since every product flop takes",
             f"SCE from {SCAN_ENABLE_PORT}, which is low in function.", ""]
    lines += table(("Register", "Inputs", "Cells", "Operand values", "Vectors", "Bits equal", "Bits wrong",
                    "Constant 0 bits", "Seconds"), rows)
    lines += ["", *problems.values(), *details, "" if problems or details else None,
              f"Undecided points of the sign-off command ({options.points}): {len(undecided)}, "
              f"decided here {sum(point in decided for point in undecided)}, "
              f"wrong or not decided {sum(point in missed for point in undecided)}, "
              f"not covered {len(uncovered)}" + (f" ({', '.join(uncovered[:5])} ...)" if uncovered else ""),
              f"Points only in the RTL: {len(rtl_only)}, "
              f"constant 0 in the RTL {sum(point in decided for point in rtl_only)}",
              f"Run time {time.monotonic() - started:.0f} s"]
    return finish("multiplier_cones", options.out, [line for line in lines if line is not None], misses)


if __name__ == "__main__":
    main_of("multiplier_cones", main)
