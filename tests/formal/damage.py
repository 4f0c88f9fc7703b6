import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FORMAL_FILES = ["discard.sby", "discard.f", "discard_harness.sv", "kit_stubs.sv",
                "reset_hold.sby", "reset_hold.f", "reset_hold_harness.sv"]

# Each case names one RTL file and replaces text that must occur in it exactly once.
CASES = {
    # R20: the line buffer registers its idle term twice
    "linebuf_idle_late": ("c2c_linebuf.sv", [
        ("      front_idle <= 1'b1;\n    else\n      front_idle <= ~(",
         "      front_idle_early <= 1'b1;\n    else\n      front_idle_early <= ~("),
        ("  // IDLE\n",
         "  logic front_idle_early;\n\n"
         "  always_ff @(posedge clk or negedge rst_n)\n"
         "    if (!rst_n)\n"
         "      front_idle <= 1'b1;\n"
         "    else\n"
         "      front_idle <= front_idle_early;\n\n"
         "  // IDLE\n"),
    ]),
    # R20: the core registers the MAC array's term once more before the AND
    "core_mac_idle_late": ("c2c_core.sv", [
        ("  assign pipe_idle = front_idle && mac_idle &&",
         "  logic mac_idle_late;\n\n"
         "  always_ff @(posedge clk_core or negedge core_rst_n)\n"
         "    if (!core_rst_n)\n"
         "      mac_idle_late <= 1'b1;\n"
         "    else\n"
         "      mac_idle_late <= mac_idle;\n\n"
         "  assign pipe_idle = front_idle && mac_idle_late &&"),
    ]),
    # R20: the offset port's term goes to the AND without its register
    "core_port_direct": ("c2c_core.sv", [
        ("smoother_idle && port_idle;", "smoother_idle && tx_idle;"),
    ]),
    # R19: the line buffer takes link words without its copy of enable
    "linebuf_ignores_enable": ("c2c_linebuf.sv", [
        ("assign pix_ready = slot_free & enable_unit & ~(pix_line_start & hold);",
         "assign pix_ready = slot_free & ~(pix_line_start & hold);"),
    ]),
    # R19: the discard reaches the MAC array one cycle later
    "linebuf_long_discard": ("c2c_linebuf.sv", [
        ("  logic [5:1]  discard_pipe;", "  logic [6:1]  discard_pipe;"),
        ("discard_pipe <= {discard_pipe[4:1], discard_event};",
         "discard_pipe <= {discard_pipe[5:1], discard_event};"),
        ("band_discard <= discard_pipe[5];", "band_discard <= discard_pipe[6];"),
    ]),
    # Reset hold terms: pipe_hold follows pipe_reset a cycle late, so it is 0 in the cycle
    # of the assertion
    "regs_hold_late": ("c2c_regs.sv", [
        ("pipe_hold <= pipe_reset || (write_taken && cmd_data[2] && !running_seen);",
         "pipe_hold <= pipe_reset;"),
    ]),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in CASES:
        print(f"usage: damage.py {{{','.join(CASES)}}} DEST")
        return 2
    name, dest = sys.argv[1], Path(sys.argv[2])
    shutil.rmtree(dest, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", dest / "rtl")
    (dest / "tests/formal").mkdir(parents=True)
    for file in FORMAL_FILES:
        shutil.copy(ROOT / "tests/formal" / file, dest / "tests/formal" / file)

    file, edits = CASES[name]
    path = dest / "rtl" / file
    text = path.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            print(f"{name}: the text to replace occurs {text.count(old)} times in {file}")
            return 1
        text = text.replace(old, new)
    path.write_text(text)
    print(f"{name}: {file} damaged in {dest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
