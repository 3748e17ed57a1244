#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
INVERTING = {"QN": 1, "Q": 0}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# The stitching step's record gives a chain as "chain N length L first A last B". Only the ends
# of such a chain are known, so the flops between them are counted but not probed.
def read_summary(lines, path):
    chains = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 8 or words[0::2] != ["chain", "length", "first", "last"]:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
        if int(words[1]) != len(chains):
            fail(f"{path}:{number}: chain {words[1]} out of order")
        length = int(words[3])
        ends = {0: (unescape(words[5]), "QN"), length - 1: (unescape(words[7]), "QN")}
        chains.append((length, ends))
    if len(chains) != CHAINS:
        fail(f"{path}: {len(chains)} chains, not {CHAINS}")
    return chains


def read_chains(path):
    chains = {}
    seen = {}
    try:
        lines = [line for line in open(path).read().splitlines() if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"chain order file: {error}")
    if lines and lines[0].startswith("chain "):
        return read_summary(lines, path)
    for number, line in enumerate(lines, 1):
        text = line.strip()
        words = text.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit() or words[3] not in INVERTING:
            fail(f"{path}:{number}: unparsed line: {text}")
        chain, position, instance, pin = int(words[0]), int(words[1]), words[2], words[3]
        if chain >= CHAINS:
            fail(f"{path}:{number}: chain {chain} outside 0 to {CHAINS - 1}")
        if instance in seen:
            fail(f"{path}:{number}: {instance} is already in chain {seen[instance]}")
        seen[instance] = chain
        chains.setdefault(chain, {})
        if position in chains[chain]:
            fail(f"{path}:{number}: chain {chain} has two flops at position {position}")
        chains[chain][position] = (instance, pin)
    for chain in range(CHAINS):
        positions = chains.get(chain, {})
        if not positions:
            fail(f"{path}: chain {chain} is empty")
        if sorted(positions) != list(range(len(positions))):
            fail(f"{path}: the positions of chain {chain} are not 0 to {len(positions) - 1}")
    return [(len(chains[chain]), chains[chain]) for chain in range(CHAINS)]


def escaped(instance):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance):
        return instance
    return "\\" + instance + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain order written by the stitching step")
    parser.add_argument("--output", required=True, help="include file for the scan shift testbench")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    total = sum(length for length, flops in chains)

    lengths = []
    inverts = []
    probe_chain = []
    probe_position = []
    probe_inverts = []
    probes = []
    # a flop that the record does not name is taken to have QN, the only output of the kit's scan flops
    for index, (length, flops) in enumerate(chains):
        parity = 0
        for position in range(length):
            instance, pin = flops.get(position, (None, "QN"))
            parity ^= INVERTING[pin]
            if instance is None:
                continue
            probe_chain.append(index)
            probe_position.append(position)
            probe_inverts.append(parity)
            probes.append(f"  assign probe[{len(probes)}] = dut.{escaped(instance)}.{pin};")
        lengths.append(length)
        inverts.append(parity)

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(args.output, "w") as out:
        out.write(f"// written by scripts/scan_chains.py from {args.chains}\n")
        out.write(f"localparam int CHAIN_FLOPS = {total};\n")
        out.write(f"localparam int FLOPS = {len(probes)};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAINS] = {array(lengths)};\n")
        out.write(f"localparam bit CHAIN_INVERTS [CHAINS] = {array(inverts)};\n")
        out.write(f"localparam int PROBE_CHAIN [FLOPS] = {array(probe_chain)};\n")
        out.write(f"localparam int PROBE_POSITION [FLOPS] = {array(probe_position)};\n")
        out.write(f"localparam bit PROBE_INVERTS [FLOPS] = {array(probe_inverts)};\n")
        out.write("logic [FLOPS-1:0] probe;\n")
        out.write("\n".join(probes) + "\n")
    print(f"scan chains: {total} flops in {CHAINS} chains, lengths {min(lengths)} to {max(lengths)}, "
          f"{sum(inverts)} chains invert end to end, {len(probes)} flops probed")
    if len(probes) < total:
        print(f"scan chains: the record names {len(probes)} of {total} flops, so the order between "
              f"the ends of each chain is not checked")


if __name__ == "__main__":
    main()
