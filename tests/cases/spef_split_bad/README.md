A two-net SPEF for `flow/spef_split.py`. `joined` reaches both loads from its input
port, and `split` has the pin A of `u_c` on a piece of its own, as `u_error/net27161` had in the
extraction of runs 81 and 91. `make spef-split-selftest` expects the script to name `split` alone,
with `u_c:A` apart, and to fail on the same file cut short inside a net.
