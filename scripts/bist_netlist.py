#!/usr/bin/env python3
# =============================================================================
# bist_netlist.py : inputs and verdict of the planted BIST runs
# =============================================================================

import argparse
import os
import re
import sys

from scan_shift import delayed_models

# Macros in the order of the status register
MACROS = ["history_%d" % bank for bank in range(8)] + \
         ["head_0", "head_1", "link_0", "link_1", "fifo"]

INSTANCES = {
    "history": "u_history_memory.history_bank[%s].bank.macro",
    "head":    "u_hash_index.head_bank[%s].head.macro",
    "link":    "u_hash_index.link_bank[%s].link.macro",
    "fifo":    "u_output_fifo.buffer.macro",
}

# Kit cells behind the RTL wrappers
CELLS = {
    "history": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "head":    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "link":    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "fifo":    "RM_IHPSG13_2P_256x32_c2_bm_bist",
}

CORES = {"RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}

WRITE = re.compile(r"^(\s*)(mem_arr|memory)\[(\w+)\]\s*<=\s*(.+);\s*$", re.M)
READ_A = re.compile(r"^(\s*)assign\s+A_DOUT\s*=\s*(\w+)\s*;\s*$", re.M)
RESULT = re.compile(r"^macro\s+(\d+)\s+fail\s+(\S+)\s+(\w+)\s*$", re.M)


def instance_name(macro):
    kind, _, bank = macro.partition("_")
    if macro == "fifo":
        return INSTANCES["fifo"]
    return INSTANCES[kind] % bank


def cell_name(macro, history_cell):
    kind = macro.partition("_")[0]
    return history_cell if kind == "history" else CELLS[kind]


# =============================================================================
# Planted fault
# =============================================================================

# The kit's two-port core declares P_FORCE_ERROR, P_ERROR_ADDR and
# P_ERROR_PATTERN but never reads them, and the single-port core lacks them.
# The run's copy declares them in both. A cell fault holds the pattern's bits
# of the word at P_ERROR_ADDR at 1 on every write. A port A fault holds the
# pattern's bits of A_DOUT at 1 on every read, at any address, and leaves the
# array and port B alone.
def faulty_core(source, target, kind):
    with open(source) as handle:
        text = handle.read()
    declared = "P_FORCE_ERROR" in text

    if kind == "cell":
        text, changes = WRITE.subn(r"\1\2[\3] <= (\4) | stuck_bits(\3);", text)
    else:
        text, changes = READ_A.subn(r"\1assign A_DOUT = \2 | "
                                    r"((P_FORCE_ERROR != 0) ? P_ERROR_PATTERN : {P_DATA_WIDTH{1'b0}});",
                                    text)
    if changes == 0:
        raise SystemExit("bist netlist: no %s found in %s"
                         % ("array write" if kind == "cell" else "A_DOUT assignment", source))

    declarations = ""
    if not declared:
        declarations += ("parameter P_FORCE_ERROR = 0;\n"
                         "parameter [P_ADDR_WIDTH:0] P_ERROR_ADDR = 0;\n"
                         "parameter [P_DATA_WIDTH-1:0] P_ERROR_PATTERN = 0;\n")
    if kind == "cell":
        declarations += ("\nfunction [P_DATA_WIDTH-1:0] stuck_bits(input [P_ADDR_WIDTH-1:0] address);\n"
                         "    stuck_bits = (P_FORCE_ERROR != 0 && address == P_ERROR_ADDR) ?\n"
                         "                 P_ERROR_PATTERN : {P_DATA_WIDTH{1'b0}};\n"
                         "endfunction\n\n")

    # Declarations go after the last parameter line of the module header.
    parameters = list(re.finditer(r"^\s*parameter\b.*$", text, re.M))
    if not parameters:
        raise SystemExit("bist netlist: no parameter found in %s" % source)
    cut = parameters[-1].end() + 1
    text = text[:cut] + declarations + text[cut:]

    with open(target, "w") as handle:
        handle.write(text)
    return changes


def core_of(netlist, instance):
    pattern = re.compile(r"^\s*(RM_IHPSG13_(1P|2P)_\w+)\s+\\" + re.escape(instance) + r"\s", re.M)
    with open(netlist) as handle:
        match = pattern.search(handle.read())
    if not match:
        raise SystemExit("bist netlist: no macro instance %s in %s" % (instance, netlist))
    return match.group(1), match.group(2)


def prepare(arguments):
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    # Design and cell models
    if arguments.netlist:
        design = [arguments.netlist]
        cells = []
        for source in arguments.cells:
            target = os.path.join(out, os.path.basename(source))
            delayed_models(source, target)
            cells.append(target)
    else:
        design = arguments.rtl
        cells = arguments.cells

    macros = [os.path.abspath(path) for path in arguments.macros]
    extra = []
    if arguments.plant:
        instance = instance_name(arguments.plant)
        if arguments.netlist:
            cell, ports = core_of(arguments.netlist, instance)
            path = "%s.dut.\\%s " % (arguments.top, instance)
        else:
            cell = cell_name(arguments.plant, arguments.history_cell)
            ports = re.search(r"_(1P|2P)_", cell).group(1)
            path = "%s.dut.%s" % (arguments.top, instance)
        words, bits = (int(size) for size in re.search(r"_(\d+)x(\d+)_", cell).groups())
        if arguments.address >= words or arguments.pattern >> bits:
            raise SystemExit("bist netlist: word %d bits %x lie outside %s"
                             % (arguments.address, arguments.pattern, cell))
        core = "i_SRAM_%s_behavioral_bm_bist" % ports
        for index, source in enumerate(macros):
            name = os.path.basename(source)
            if name in CORES:
                target = os.path.join(out, name)
                faulty_core(source, target, arguments.plant_kind)
                macros[index] = target

        scope = "%s.%s" % (path, core)
        plant = os.path.join(out, "plant.sv")
        with open(plant, "w") as handle:
            handle.write("module bist_plant;\n")
            handle.write("  defparam %s.P_FORCE_ERROR   = 1;\n" % scope)
            handle.write("  defparam %s.P_ERROR_ADDR    = %d;\n" % (scope, arguments.address))
            handle.write("  defparam %s.P_ERROR_PATTERN = 32'h%08x;\n" % (scope, arguments.pattern))
            handle.write("endmodule\n")
        extra.append(plant)
        if arguments.plant_kind == "cell":
            where = "word %d bits %08x" % (arguments.address, arguments.pattern)
        else:
            where = "A_DOUT bits %08x" % arguments.pattern
        print("bist netlist: %s (%s) %s stuck at 1" % (arguments.plant, cell, where))

    with open(os.path.join(out, "files.f"), "w") as handle:
        for path in design + cells + macros + [arguments.bench] + extra:
            handle.write(os.path.abspath(path) + "\n")
    return 0


# =============================================================================
# Verdict
# =============================================================================

def read_run(path):
    with open(path) as handle:
        text = handle.read()
    failing = [name for _, bit, name in RESULT.findall(text) if bit != "0"]
    reported = len(RESULT.findall(text))
    final = re.findall(r"^BIST NETLIST (PASS|FAIL)\s*$", text, re.M)
    return reported, failing, final[-1] if final else None


def judge(arguments):
    clean_count, clean_failing, clean_final = read_run(arguments.clean)
    planted_count, planted_failing, planted_final = read_run(arguments.planted)

    clean_good = clean_count == len(MACROS) and not clean_failing and clean_final == "PASS"
    planted_good = (planted_count == len(MACROS) and planted_failing == [arguments.plant]
                    and planted_final == "FAIL")

    print("clean run:   %s, failing macros: %s"
          % (clean_final or "no verdict", " ".join(clean_failing) or "none"))
    print("planted run: %s, failing macros: %s (planted in %s)"
          % (planted_final or "no verdict", " ".join(planted_failing) or "none", arguments.plant))
    if clean_good and planted_good:
        print("%s PASS: every macro passes, and the planted fault fails %s alone"
              % (arguments.name, arguments.plant))
        return 0
    print("%s FAIL" % arguments.name)
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare")
    design = setup.add_mutually_exclusive_group(required=True)
    design.add_argument("--netlist")
    design.add_argument("--rtl", nargs="+")
    setup.add_argument("--cells", required=True, nargs="+")
    setup.add_argument("--macros", required=True, nargs="+")
    setup.add_argument("--bench", required=True)
    setup.add_argument("--top", default="bist_netlist_tb")
    setup.add_argument("--out", required=True)
    setup.add_argument("--plant", choices=MACROS)
    setup.add_argument("--plant-kind", choices=["cell", "port_a"], default="cell")
    setup.add_argument("--address", type=int, default=200)
    setup.add_argument("--history-cell", default=CELLS["history"])
    setup.add_argument("--pattern", type=lambda text: int(text, 0), default=0x0400)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--clean", required=True)
    verdict.add_argument("--planted", required=True)
    verdict.add_argument("--plant", required=True, choices=MACROS)
    verdict.add_argument("--name", default="BIST NETLIST")

    arguments = parser.parse_args()
    if arguments.command == "prepare":
        return prepare(arguments)
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
