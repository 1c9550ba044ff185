# Bad IR drop reports

Input of `make checks-selftest-ir`. Two reports in the form of the sign-off
tool's `report.json`, cut down to the IR check and written by hand. The
channel drops 0.72% on VSS against its share of 0.6%, the top gives no
figure for VDD, and VSS adds up to 1.67% along the path against 1.6%.
`flow/check_ir.py` must report every rule in `expected.txt` as failed.
