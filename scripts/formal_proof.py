#!/usr/bin/env python3
"""Formal proofs of the clock-gate mutant"""
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
INVARIANT_AT = "      assign not_empty[INDEX] = core_not_empty;\n"
INVARIANT = "      always_comb assert (core_not_empty == (core_count != '0));\n"


def fail(message):
    print(f"formal: FAIL, {message}")
    sys.exit(1)


def copy(name, folder):
    source = os.path.join(ROOT, name)
    if not os.path.isfile(source):
        fail(f"{name} is missing")
    shutil.copy(source, folder)


def add_invariant(path):
    with open(path) as channel:
        text = channel.read()
    if text.count(INVARIANT_AT) != 1:
        fail(f"{os.path.basename(path)}: the line of the not-empty flag is not found once")
    with open(path, 'w') as channel:
        channel.write(text.replace(INVARIANT_AT, INVARIANT_AT + INVARIANT))


def gate_job(args, src):
    for name in ('rtl/sac_pkg.sv', 'rtl/sac_clock_gate.sv', 'rtl/sac_pending_bank.sv', 'tb/cells/ICGx1_ASAP7_75t_R.sv',
                 'formal/bank_memory_stub.sv', 'formal/gate_mutant_top.sv'):
        copy(name, src)

    # The copy with the patch, under the module name sac_pending_bank_mutant
    patched = os.path.join(args.out, 'patched')
    os.makedirs(os.path.join(patched, 'rtl'))
    shutil.copy(os.path.join(ROOT, 'rtl/sac_pending_bank.sv'), os.path.join(patched, 'rtl'))
    if not os.path.isfile(args.patch):
        fail(f"{args.patch} is missing")
    result = subprocess.run(['patch', '-p1', '-s', '-f', '-d', patched, '-i', os.path.abspath(args.patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{args.patch} does not apply to rtl/sac_pending_bank.sv: {result.stdout}{result.stderr}")
    with open(os.path.join(patched, 'rtl/sac_pending_bank.sv')) as channel:
        text = channel.read()
    with open(os.path.join(ROOT, 'rtl/sac_pending_bank.sv')) as channel:
        if channel.read() == text:
            fail(f"{args.patch} changes nothing")
    text, renamed = re.subn(r'^module sac_pending_bank\b', 'module sac_pending_bank_mutant', text, flags=re.M)
    if renamed != 1:
        fail("the patched copy has no module sac_pending_bank")
    with open(os.path.join(src, 'sac_pending_bank_mutant.sv'), 'w') as channel:
        channel.write(text)
    add_invariant(os.path.join(src, 'sac_pending_bank.sv'))
    add_invariant(os.path.join(src, 'sac_pending_bank_mutant.sv'))

    # Compare every output and flip-flop of both copies in every step, from the all-zero reset state, with the
    # clocks free; the clock gates' latches are left out, since the mutant's differs by design
    common = 'sac_pkg.sv ICGx1_ASAP7_75t_R.sv sac_clock_gate.sv bank_memory_stub.sv'
    return f"""[options]
mode prove
depth {args.depth}
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top sac_pending_bank -G BANK=1 {common} sac_pending_bank.sv
design -stash gold
read_slang --top sac_pending_bank_mutant -G BANK=1 {common} sac_pending_bank_mutant.sv
design -stash gate
design -copy-from gold -as gold sac_pending_bank
design -copy-from gate -as gate sac_pending_bank_mutant
proc
flatten gold gate
setundef -zero -init gold gate
expose -dff gold/w:* gate/w:* %u w:*enable_latched* %d
miter -equiv -flatten gold gate miter
hierarchy -top miter
design -stash miter
read_verilog -formal -sv gate_mutant_top.sv
design -copy-from miter -as miter miter
hierarchy -top gate_mutant_top
proc
flatten
prep -top gate_mutant_top

[files]
src/sac_pkg.sv
src/ICGx1_ASAP7_75t_R.sv
src/sac_clock_gate.sv
src/bank_memory_stub.sv
src/sac_pending_bank.sv
src/sac_pending_bank_mutant.sv
src/gate_mutant_top.sv
"""


def arbiter_job(args, src):
    for name in ('rtl/sac_pkg.sv', 'rtl/sac_drain_arbiter.sv', 'formal/arbiter_pop_proof.sv'):
        copy(name, src)
    define = ' -D ARBITER_FAULT' if args.fault else ''
    return f"""[options]
mode prove
depth {args.depth}

[engines]
smtbmc yices

[script]
read_slang{define} --top arbiter_pop_proof sac_pkg.sv sac_drain_arbiter.sv arbiter_pop_proof.sv
prep -top arbiter_pop_proof

[files]
src/sac_pkg.sv
src/sac_drain_arbiter.sv
src/arbiter_pop_proof.sv
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('proof', choices=['gate', 'arbiter'])
    parser.add_argument('--out', required=True)
    parser.add_argument('--expect', choices=['proved', 'refuted'], required=True)
    parser.add_argument('--patch')
    parser.add_argument('--fault', action='store_true')
    parser.add_argument('--depth', type=int, default=8)
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()
    if args.proof == 'gate' and not args.patch:
        fail("gate takes --patch")

    args.out = os.path.abspath(args.out)
    shutil.rmtree(args.out, ignore_errors=True)
    src = os.path.join(args.out, 'src')
    os.makedirs(src)
    job = gate_job(args, src) if args.proof == 'gate' else arbiter_job(args, src)
    with open(os.path.join(args.out, 'proof.sby'), 'w') as channel:
        channel.write(job)

    print(f"formal: {args.proof} proof in {args.out}, at most {args.timeout} s")
    try:
        result = subprocess.run(['sby', '-f', 'proof.sby'], cwd=args.out, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"no answer within {args.timeout} s")
    log = result.stdout + result.stderr
    with open(os.path.join(args.out, 'proof.log'), 'w') as channel:
        channel.write(log)
    for line in log.splitlines():
        if 'summary:' in line or 'DONE' in line:
            print('formal:', line.split('] ', 1)[-1])

    # Count only an induction proof as proved, and only a trace from reset as refuted
    proved = 'DONE (PASS' in log and 'successful proof by k-induction' in log
    refuted = 'DONE (FAIL' in log and 'counterexample trace [basecase]' in log
    if args.expect == 'proved' and proved:
        print(f"formal: PASS, proved by induction")
        return
    if args.expect == 'refuted' and refuted:
        print(f"formal: PASS, refuted by a counterexample from reset")
        return
    fail(f"expected {args.expect}; see {args.out}/proof.log")


if __name__ == '__main__':
    main()
