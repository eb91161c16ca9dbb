# file: handoff/work/readback_func_fast.log
# expect: readback_func_fast.log line [0-9]* cannot be parsed
s/^\(readback: func FF hold [-0-9.]* ps\), sign-off [-0-9.]* ps/\1, sign-off unknown/
