# file: signoff/rru/report.json
# expect: has no checks.ir section
s/^  "ir": {/  "ir_static": {/
