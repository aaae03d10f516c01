#!/usr/bin/env python3
"""Write a mutant copy of one RTL module under a new module name.

Each mutation names the exact text it replaces, which must occur once, so an
edit of the RTL that moves the text stops the proof instead of proving
something else.
"""
import sys

MUTATIONS = {
    # group_valid[7] stuck at 1 as the write condition of history_rs2
    "history_rs2_7": ("mof_pair_check", [(
        "        history_kind[b] <= producer_kind[b];\n      end\n",
        "        history_kind[b] <= producer_kind[b];\n      end\n"
        "      if (b == 7) begin\n        history_rs2[b] <= rs2[b];\n      end\n")]),
    # group_valid[4] stuck at 1 as the write condition of history_barrier
    "history_barrier_4": ("mof_pair_check", [(
        "        history_kind[b] <= producer_kind[b];\n      end\n",
        "        history_kind[b] <= producer_kind[b];\n      end\n"
        "      if (b == 4) begin\n        history_barrier[b] <= barrier[b];\n      end\n")]),
    # group_valid[0] stuck at 1 as the write condition of history_rd_we
    "history_rd_we_0": ("mof_pair_check", [(
        "        history_kind[b] <= producer_kind[b];\n      end\n",
        "        history_kind[b] <= producer_kind[b];\n      end\n"
        "      if (b == 0) begin\n        history_rd_we[b] <= rd_we[b];\n      end\n")]),
    # not equivalent: group_valid[7] stuck at 1 as the write condition of history_selected
    "history_selected_7": ("mof_pair_check", [(
        "        history_kind[b] <= producer_kind[b];\n      end\n",
        "        history_kind[b] <= producer_kind[b];\n      end\n"
        "      if (b == 7) begin\n        history_selected[b] <= selected[b];\n      end\n")]),
}


def main():
    name, source, target = sys.argv[1:4]
    module, edits = MUTATIONS[name]
    text = open(source).read()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"mutate: the text of {name} occurs {text.count(old)} times in {source}")
        text = text.replace(old, new)
    header = f"module {module} "
    if text.count(header) != 1:
        sys.exit(f"mutate: module {module} not found once in {source}")
    text = text.replace(header, f"module {module}_mutant ")
    open(target, "w").write(text)


main()
