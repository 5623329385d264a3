A bad input for `scripts/check_synth_current.py`. `change.py` turns the first `sg13g2_nand2_1` of
the fresh synthesis into a `sg13g2_nor2_1`, as if the RTL had changed after the layout was built.
`make check-synth-selftest` compares the layout's netlist with itself, which must pass, and then with
this change, which must fail with the message in `expect`.
