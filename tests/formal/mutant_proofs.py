#!/usr/bin/env python3
"""Proofs in SymbiYosys that sign-off mutants change no output: miters by k-induction, and the clamp property by PDR."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

INTERP = {
    "miter": "interp_miter.sv",
    "top": "interp_miter",
    "copied": ["rtl/channel/tullow_interp.v"],
    "shared": ["rtl/channel/tullow_interp_coef.v"],
    "depth": 32,
}

RDS = {
    "miter": "rds_miter.sv",
    "top": "rds_miter",
    "copied": ["rtl/channel/tullow_rds.v", "rtl/lib/tullow_sram_256x16.v"],
    "shared": ["tests/formal/sram_256x16_read.v"],
    "depth": 8,
}

# The top with black-box channels, for a property rather than a miter
CLAMPS = {
    "check": "clamp_check.sv",
    "top": "clamp_check",
    "sources": ["rtl/top/tullow_apb_regs.v", "rtl/top/tullow_backoff.v", "rtl/top/tullow_copy_register.v",
                "rtl/top/tullow_dac_stage.v", "rtl/top/tullow_exc.v", "rtl/top/tullow_ingress.v",
                "rtl/top/tullow_sequencer.v", "rtl/top/tullow_shadow.v", "rtl/top/tullow_status_capture.v",
                "rtl/top/tullow_summer.v", "rtl/lib/tullow_clamp.v", "rtl/lib/tullow_clock_gate.v",
                "rtl/lib/tullow_reset_sync.v", "rtl/lib/tullow_sync.v"],
    "shared": ["tests/formal/kit_cells.v"],
    "cut": ["dut.standby", "dut.loaded"],
}

RESET_BRANCH = """    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= {16{1'b0}};
        else
            read_data <= macro_data;
    end"""

NO_RESET = """    always @(posedge clk)
        read_data <= macro_data;"""

# Each entry: the unit, the mutant as sign-off reports it, the edits that
# make it in the copy (each must match exactly once), the miter's defines,
# and the verdict expected. The entries expected to FAIL are real changes,
# which show that each check finds a difference where there is one.
PROOFS = [
    {
        "name": "interp_product_slot",
        "unit": INTERP,
        "mutant": "rtl/channel/tullow_interp.v:162: u_interp.product_slot stuck at 1",
        "edits": {"rtl/channel/tullow_interp.v": [
            ("wire product_slot = (slot != 6'd0) & (slot < 6'd33);", "wire product_slot = 1'b1;")]},
        "defines": [],
        "expect": "PASS",
    },
    {
        "name": "interp_slot_bit1",
        "unit": INTERP,
        "mutant": "rtl/channel/tullow_interp.v:162: u_interp.slot[1] stuck at 1 in 'slot != 6'd0'",
        "edits": {"rtl/channel/tullow_interp.v": [
            ("wire product_slot = (slot != 6'd0) & (slot < 6'd33);",
             "wire product_slot = ((slot | 6'd2) != 6'd0) & (slot < 6'd33);")]},
        "defines": [],
        "expect": "PASS",
    },
    {
        "name": "rds_version_position_stuck",
        "unit": RDS,
        "mutant": "rtl/channel/tullow_rds.v:212: 'position == 5'd0' stuck at 1, in the logic of u_rds.version_b",
        "edits": {"rtl/channel/tullow_rds.v": [
            ("if ((block == 2'd1) & (position == 5'd0))", "if ((block == 2'd1) & 1'b1)")]},
        "defines": [],
        "expect": "PASS",
    },
    {
        "name": "rds_version_position_inverted",
        "unit": RDS,
        "mutant": "rtl/channel/tullow_rds.v:212: 'position == 5'd0' inverted in "
                  "'(block == 2'd1) & (position == 5'd0)', in the logic of u_rds.version_b",
        "edits": {"rtl/channel/tullow_rds.v": [
            ("if ((block == 2'd1) & (position == 5'd0))", "if ((block == 2'd1) & ~(position == 5'd0))")]},
        "defines": ["VERSION_LATE"],
        "expect": "PASS",
    },
    {
        "name": "rds_read_data_unreset",
        "unit": RDS,
        "mutant": "rtl/lib/tullow_sram_256x16.v:37: u_rds.u_buffer.read_data is never reset",
        "edits": {"rtl/lib/tullow_sram_256x16.v": [(RESET_BRANCH, NO_RESET)]},
        "defines": ["READ_UNRESET"],
        "expect": "PASS",
    },
    {
        "name": "clamp_closed_channel_held",
        "unit": CLAMPS,
        "mutant": "rtl/lib/tullow_clamp.v:15 and rtl/top/tullow_exc.v:288: a clamp bank's input enable "
                  "stuck at 1 (closed clamps see no channel edge outside reset)",
        "edits": {},
        "defines": [],
        "expect": "PASS",
    },
    {
        "name": "clamp_check_early_release",
        "unit": CLAMPS,
        "mutant": "rtl/top/tullow_sequencer.v: channel reset released in SETTLE, before the inputs open "
                  "(a real change)",
        "edits": {"rtl/top/tullow_sequencer.v": [
            ("if (state_next == RELEASE)\n                channel_rst_n <= 1'b1;",
             "if (state_next == SETTLE)\n                channel_rst_n <= 1'b1;")]},
        "defines": [],
        "expect": "FAIL",
    },
    {
        "name": "rds_read_request_held",
        "unit": RDS,
        "mutant": "rtl/channel/tullow_rds.v:77: u_rds.read_request held through the reset (a real change)",
        "edits": {"rtl/channel/tullow_rds.v": [
            ("            read_request <= 1'b0;\n            underrun     <= 1'b0;\n        end else begin",
             "            underrun     <= 1'b0;\n        end else begin")]},
        "defines": [],
        "expect": "FAIL",
    },
    {
        "name": "interp_first_high_half",
        "unit": INTERP,
        "mutant": "rtl/channel/tullow_interp.v:173: the first high half adds to the old accumulator "
                  "(a real change)",
        "edits": {"rtl/channel/tullow_interp.v": [
            ("add_first <= first_slot & ((step == 4'd8) | last_step);",
             "add_first <= first_slot & (step == 4'd8);")]},
        "defines": [],
        "expect": "FAIL",
    },
]


def module_names(text):
    return re.findall(r"^module\s+(\w+)", text, flags=re.MULTILINE)


def make_copies(proof, folder):
    """Copies of the unit's RTL with every module renamed NAME_mutant and the edits made."""
    unit = proof["unit"]
    texts = {path: (ROOT / path).read_text() for path in unit["copied"]}
    names = [name for text in texts.values() for name in module_names(text)]
    unknown = set(proof["edits"]) - set(texts)
    if unknown:
        raise ValueError(f"{proof['name']}: edits of files outside the copy: {sorted(unknown)}")
    written = []
    for path, text in texts.items():
        for old, new in proof["edits"].get(path, []):
            count = text.count(old)
            if count != 1:
                raise ValueError(f"{proof['name']}: the edit of {path} matches {count} times: {old!r}")
            text = text.replace(old, new)
        for name in names:
            text = re.sub(rf"\b{name}\b", f"{name}_mutant", text)
        target = folder / f"mutant_{pathlib.Path(path).name}"
        target.write_text(text)
        written.append(target)
    return written


def channel_ports(folder):
    """tullow_channel with its ports and nothing inside, read as a black box."""
    text = (ROOT / "rtl/channel/tullow_channel.v").read_text()
    start = text.index("module tullow_channel")
    end = text.index(");", start) + 2
    target = folder / "channel_ports.v"
    target.write_text(text[start:end] + "\nendmodule\n")
    return target


def write_property_job(proof, folder):
    unit = proof["unit"]
    sources = []
    for path in unit["sources"]:
        text = (ROOT / path).read_text()
        edits = proof["edits"].get(path, [])
        if not edits:
            sources.append(ROOT / path)
            continue
        for old, new in edits:
            count = text.count(old)
            if count != 1:
                raise ValueError(f"{proof['name']}: the edit of {path} matches {count} times: {old!r}")
            text = text.replace(old, new)
        target = folder / f"edited_{pathlib.Path(path).name}"
        target.write_text(text)
        sources.append(target)
    sources = [ROOT / path for path in unit["shared"]] + [channel_ports(folder)] + sources + [HERE / unit["check"]]
    names = " ".join(source.name for source in sources)
    cuts = " ".join(f"w:{wire}" for wire in unit["cut"])
    lines = [
        "[options]",
        "mode prove",
        "",
        "[engines]",
        "abc pdr",
        "",
        "[script]",
        f"read_slang --empty-blackboxes --top {unit['top']} {names}",
        f"hierarchy -top {unit['top']}",
        "cutpoint -blackbox",
        f"cutpoint {cuts}",
        f"prep -top {unit['top']}",
        "",
        "[files]",
    ]
    lines += [f"{source.name} {source}" for source in sources]
    job = folder / "proof.sby"
    job.write_text("\n".join(lines) + "\n")
    return job


def write_job(proof, folder):
    unit = proof["unit"]
    if "check" in unit:
        return write_property_job(proof, folder)
    mutants = make_copies(proof, folder)
    sources = [ROOT / path for path in unit["copied"] + unit["shared"]] + mutants + [HERE / unit["miter"]]
    defines = " ".join(f"-D {name}" for name in proof["defines"])
    names = " ".join(source.name for source in sources)
    lines = [
        "[options]",
        "mode prove",
        f"depth {unit['depth']}",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        f"read_slang {defines} --top {unit['top']} {names}".replace("  ", " "),
        f"hierarchy -top {unit['top']}",
        "proc",
        "memory_map",
        f"prep -top {unit['top']}",
        "",
        "[files]",
    ]
    lines += [f"{source.name} {source}" for source in sources]
    job = folder / "proof.sby"
    job.write_text("\n".join(lines) + "\n")
    return job


def run_proof(proof, out, timeout):
    folder = out / proof["name"]
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    job = write_job(proof, folder)
    try:
        result = subprocess.run(["sby", "-f", job.name], cwd=folder, capture_output=True, text=True,
                                timeout=timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return "TIMEOUT"
    (folder / "sby.log").write_text(output)
    found = re.findall(r"DONE \((\w+), rc=\d+\)", output)
    return found[-1] if found else "ERROR"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="work folder")
    parser.add_argument("--only", nargs="*", help="names of the proofs to run")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each proof")
    args = parser.parse_args()

    if shutil.which("sby") is None:
        print("mutant-proofs: sby is not on the PATH")
        return 1
    chosen = [proof for proof in PROOFS if not args.only or proof["name"] in args.only]
    if args.only and len(chosen) != len(args.only):
        print(f"mutant-proofs: unknown names in {args.only}")
        return 1

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for proof in chosen:
        status = run_proof(proof, out, args.timeout)
        verdict = "as expected" if status == proof["expect"] else f"expected {proof['expect']}"
        if status != proof["expect"]:
            failed += 1
        print(f"{proof['name']:32} {status:8} {verdict}  ({proof['mutant']})")
    print(f"mutant-proofs: {len(chosen) - failed} of {len(chosen)} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
