#!/usr/bin/env python3
# Verdict of a paired eqcheck proof whose golden alone holds some registers
#
# The listing run (no_guess) names every register that a pass would rest on,
# and the proof run gives the verdict and the unpaired counts. Both are read
# from their report_json.

import argparse
import json
import re
import sys

PARTNERLESS = re.compile(r"^register (\S+) of the (golden|candidate) has no partner: (.+)$")


def load(path):
    with open(path) as handle:
        return json.load(handle)


def verdict_line(report, status):
    return f"verdict: {report.get('verdict', '?')} (exit {status}): {report.get('claim') or report.get('why', '')}"


def one_sided(listing, listing_status):
    """Registers of the golden alone that no port rests on, and whatever else the run names."""
    golden_only = []
    other = []
    if listing_status == 0:
        return golden_only, other
    reasons = listing.get("reasons", [])
    if listing_status != 2 or not reasons:
        other.append(verdict_line(listing, listing_status))
        return golden_only, other
    for reason in reasons:
        objects = reason.get("objects", [])
        if reason.get("code") != "guess" or reason.get("objects_count") != len(objects):
            other.append(f"{reason.get('code')}: {reason.get('detail')}")
            continue
        for item in objects:
            match = PARTNERLESS.match(item)
            if match and match.group(2) == "golden" and match.group(3) == "no port rests on it":
                golden_only.append(match.group(1))
            else:
                other.append(item)
    return golden_only, other


def check_proof(arguments):
    listing = load(arguments.listing)
    proof = load(arguments.proof)
    golden_only, other = one_sided(listing, arguments.listing_status)
    registers = proof.get("registers", {})
    unpaired = registers.get("unpaired", [])
    faults = []

    print(f"registers of design 1 ({arguments.golden}) alone, no port rests on them: {len(golden_only)}")
    for name in golden_only:
        print(f"  {name}")
    for item in other:
        print(f"  also named: {item}")
    print(f"registers paired one to one: {registers.get('paired', '?')}; unpaired: "
          f"{unpaired[0] if unpaired else '?'} in design 1, {unpaired[1] if len(unpaired) > 1 else '?'} in design 2; "
          f"clones {registers.get('clones', '?')}, renamed {registers.get('renamed_count', '?')}")
    print(verdict_line(proof, arguments.proof_status))

    if other:
        faults.append("the listing run names more than registers of design 1 that no port rests on")
    if sorted(golden_only) != sorted(arguments.expect):
        missing = sorted(set(arguments.expect) - set(golden_only))
        extra = sorted(set(golden_only) - set(arguments.expect))
        faults.append(f"design 1 alone holds other registers than expected (missing {missing}, extra {extra})")
    if unpaired != [len(golden_only), 0]:
        faults.append(f"the proof counts {unpaired} unpaired registers, not {len(golden_only)} and 0")
    if registers.get("clones", 0) != 0:
        faults.append("registers were cloned")
    if proof.get("mode", {}).get("strictness") != "strict":
        faults.append("the proof is not register by register")
    if arguments.proof_status != 0 or proof.get("verdict") != "EQUIVALENT" or proof.get("end") != "pass":
        faults.append("the proof did not pass")
    return faults


def check_difference(arguments):
    proof = load(arguments.proof)
    print(verdict_line(proof, arguments.proof_status))
    for difference in proof.get("comparison", {}).get("differences", [])[:4]:
        print(f"  differs: {difference.get('golden')} in frame {difference.get('frames')}")
    if arguments.proof_status == 1 and proof.get("verdict") == "NOT-EQUIVALENT":
        return []
    return ["the changed copy did not end in a verdict of not equivalent"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--golden", default="golden")
    parser.add_argument("--proof", required=True)
    parser.add_argument("--proof-status", type=int, required=True)
    parser.add_argument("--listing")
    parser.add_argument("--listing-status", type=int)
    parser.add_argument("--expect", nargs="*", default=[])
    parser.add_argument("--must-differ", action="store_true")
    arguments = parser.parse_args()

    try:
        faults = check_difference(arguments) if arguments.must_differ else check_proof(arguments)
    except (OSError, ValueError) as error:
        faults = [f"no report to read ({error})"]
    if faults:
        print(f"FAIL {arguments.label}: " + "; ".join(faults))
        return 1
    print(f"PASS {arguments.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
