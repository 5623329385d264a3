"""One NAND gate of the fresh synthesis becomes a NOR, as if the RTL had changed since the layout."""


def change(lines):
    for index, (number, line) in enumerate(lines):
        if line.lstrip().startswith("sg13g2_nand2_1 "):
            lines[index] = (number, line.replace("sg13g2_nand2_1 ", "sg13g2_nor2_1 ", 1))
            return lines
    raise SystemExit("synth_current_bad: no sg13g2_nand2_1 in the netlist")
