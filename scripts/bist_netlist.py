#!/usr/bin/env python3
# =============================================================================
# bist_netlist.py : inputs and verdict of the netlist BIST runs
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

CORES = {"RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}

WRITE = re.compile(r"^(\s*)(mem_arr|memory)\[(\w+)\]\s*<=\s*(.+);\s*$", re.M)
RESULT = re.compile(r"^macro\s+(\d+)\s+fail\s+(\S+)\s+(\w+)\s*$", re.M)


def instance_name(macro):
    kind, _, bank = macro.partition("_")
    if macro == "fifo":
        return INSTANCES["fifo"]
    return INSTANCES[kind] % bank


# =============================================================================
# Planted fault
# =============================================================================

# The kit's two-port core declares P_FORCE_ERROR, P_ERROR_ADDR and
# P_ERROR_PATTERN but never reads them, and the single-port core lacks them.
# The run's copy declares them in both and holds the pattern's bits of the
# word at P_ERROR_ADDR at 1 on every write.
def faulty_core(source, target):
    with open(source) as handle:
        text = handle.read()

    text, writes = WRITE.subn(r"\1\2[\3] <= (\4) | stuck_bits(\3);", text)
    if writes == 0:
        raise SystemExit("bist netlist: no array write found in %s" % source)

    declarations = ""
    if "P_FORCE_ERROR" not in text:
        declarations += ("parameter P_FORCE_ERROR = 0;\n"
                         "parameter [P_ADDR_WIDTH:0] P_ERROR_ADDR = 0;\n"
                         "parameter [P_DATA_WIDTH-1:0] P_ERROR_PATTERN = 0;\n")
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
    return writes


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

    cells = []
    for source in arguments.cells:
        target = os.path.join(out, os.path.basename(source))
        delayed_models(source, target)
        cells.append(target)

    macros = [os.path.abspath(path) for path in arguments.macros]
    extra = []
    if arguments.plant:
        instance = instance_name(arguments.plant)
        cell, ports = core_of(arguments.netlist, instance)
        words, bits = (int(size) for size in re.search(r"_(\d+)x(\d+)_", cell).groups())
        if arguments.address >= words or arguments.pattern >> bits:
            raise SystemExit("bist netlist: word %d bits %x lie outside %s"
                             % (arguments.address, arguments.pattern, cell))
        core = "i_SRAM_%s_behavioral_bm_bist" % ports
        for index, path in enumerate(macros):
            name = os.path.basename(path)
            if name in CORES:
                target = os.path.join(out, name)
                faulty_core(path, target)
                macros[index] = target

        scope = "%s.dut.\\%s .%s" % (arguments.top, instance, core)
        plant = os.path.join(out, "plant.sv")
        with open(plant, "w") as handle:
            handle.write("module bist_plant;\n")
            handle.write("  defparam %s.P_FORCE_ERROR   = 1;\n" % scope)
            handle.write("  defparam %s.P_ERROR_ADDR    = %d;\n" % (scope, arguments.address))
            handle.write("  defparam %s.P_ERROR_PATTERN = 32'h%08x;\n" % (scope, arguments.pattern))
            handle.write("endmodule\n")
        extra.append(plant)
        print("bist netlist: %s (%s) word %d bits %08x stuck at 1"
              % (arguments.plant, cell, arguments.address, arguments.pattern))

    with open(os.path.join(out, "files.f"), "w") as handle:
        for path in [arguments.netlist] + cells + macros + [arguments.bench] + extra:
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
        print("BIST NETLIST PASS: every macro passes, and the planted fault fails %s alone"
              % arguments.plant)
        return 0
    print("BIST NETLIST FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--cells", required=True, nargs="+")
    setup.add_argument("--macros", required=True, nargs="+")
    setup.add_argument("--bench", required=True)
    setup.add_argument("--top", default="bist_netlist_tb")
    setup.add_argument("--out", required=True)
    setup.add_argument("--plant", choices=MACROS)
    setup.add_argument("--address", type=int, default=200)
    setup.add_argument("--pattern", type=lambda text: int(text, 0), default=0x0400)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--clean", required=True)
    verdict.add_argument("--planted", required=True)
    verdict.add_argument("--plant", required=True, choices=MACROS)

    arguments = parser.parse_args()
    if arguments.command == "prepare":
        return prepare(arguments)
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
