#!/usr/bin/env python3
# ============================================================================
# mutants.py : surviving sign-off mutants applied to a copy of the RTL
# ============================================================================

import argparse
import pathlib
import shutil
import sys

# ----------------------------------------------------------------------------
# Mutants: level, number, instance in the top, file and text replaced
# ----------------------------------------------------------------------------

MUTANTS = {
    "chain94": {
        "instance": None,
        "file": "chain_decim.sv",
        "old": """      first_wait_2 <= 1'b0;
      valid_2      <= '0;
    end else begin
      if (out_valid_1) begin
        odd_output   <= out_first_1 | ~odd_output;
        first_wait_2 <= out_first_1 | (first_wait_2 & ~compute_2);
      end
      valid_2 <= {valid_2[1:0], compute_2};
    end
  end
""",
        "new": """      first_wait_2 <= 1'b0;
    end else begin
      if (out_valid_1) begin
        odd_output   <= out_first_1 | ~odd_output;
        first_wait_2 <= out_first_1 | (first_wait_2 & ~compute_2);
      end
    end
    valid_2 <= {valid_2[1:0], compute_2};
  end
""",
    },
    "chain104": {
        "instance": None,
        "file": "chain_decim.sv",
        "old": "      out_valid  <= 1'b0;\n",
        "new": "      out_valid  <= 1'b1;\n",
    },
    "chain107": {
        "instance": None,
        "file": "chain_ctrl.sv",
        "old": """    if (dec_first) begin
      symbol_valid = 1'b1;
      accumulate   = 1'b1;
      last         = 1'b0;
    end else begin
      symbol_valid = active & (count < window);
      accumulate   = active;
      last         = active & (count == final_count);
    end
""",
        "new": """    if (dec_first) begin
      symbol_valid = 1'b1;
      last         = 1'b0;
    end else begin
      symbol_valid = active & (count < window);
      last         = active & (count == final_count);
    end
    accumulate = 1'b1;
""",
    },
    "top90": {
        "instance": "u_chain1",
        "file": "chain_corr.sv",
        "old": "      picked_valid <= converting;\n",
        "new": "      picked_valid <= 1'b1;\n",
    },
    "top94": {
        "instance": "u_chain2",
        "file": "chain_ctrl.sv",
        "old": """  always_ff @(posedge clk) begin
    if (reset) begin
      window      <= 12'd256;
      final_count <= 12'(256 + LAGS - 2);
      tap_shift   <= '0;
    end else if (dec_valid && dec_first) begin
      window      <= cfg_window;
      final_count <= cfg_window + 12'(LAGS - 2);
      tap_shift   <= cfg_tap_shift;
    end
  end
""",
        "new": """  always_ff @(posedge clk) begin
    if (reset) begin
      window <= 12'd256;
    end else if (!(dec_valid && dec_first)) begin
      window <= cfg_window;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      final_count <= 12'(256 + LAGS - 2);
      tap_shift   <= '0;
    end else if (dec_valid && dec_first) begin
      final_count <= cfg_window + 12'(LAGS - 2);
      tap_shift   <= cfg_tap_shift;
    end
  end
""",
    },
    "top95": {
        "instance": "u_chain2",
        "file": "chain_decim.sv",
        "old": """      if (compute_2) begin
        pair_a   <= 16'(out_1) + 16'(history_2[9]);
        pair_b   <= 16'(history_2[1]) + 16'(history_2[7]);
        pair_c   <= 16'(history_2[3]) + 16'(history_2[5]);
        centre_2 <= history_2[4];
      end
""",
        "new": """      if (compute_2) begin
        pair_a   <= 16'(out_1) + 16'(history_2[9]);
        pair_c   <= 16'(history_2[3]) + 16'(history_2[5]);
        centre_2 <= history_2[4];
      end
      if ((c == 0) != compute_2) begin
        pair_b   <= 16'(history_2[1]) + 16'(history_2[7]);
      end
""",
    },
}


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"mutants: {where}: the text to replace occurs {text.count(old)} times, not once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description="Write a mutated copy of the RTL.")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("rtl", help="folder of the original RTL")
    parser.add_argument("out", help="folder of the copy, emptied first")
    parser.add_argument("--in-top", action="store_true",
                        help="mutate only the named chain instance of bme_top")
    args = parser.parse_args()

    mutant = MUTANTS[args.mutant]
    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(rtl, out)

    unit = mutant["file"]
    module = unit.removesuffix(".sv")
    source = out / unit
    mutated = replace_once(source.read_text(), mutant["old"], mutant["new"], unit)

    # the whole module, as sign-off mutates the partition
    if not (args.in_top and mutant["instance"]):
        source.write_text(mutated)
        print(f"mutants: {args.mutant} applied to {unit}")
        return

    # one chain of the top, through renamed copies of the unit and the partition
    suffix = f"_{args.mutant}"
    header = f"module {module}\n" if f"module {module}\n" in mutated else f"module {module} ("
    mutated = replace_once(mutated, header, header.replace(module, module + suffix), unit)
    (out / f"{module}{suffix}.sv").write_text(mutated)

    chain = (out / "bme_chain.sv").read_text()
    chain = replace_once(chain, "module bme_chain\n", f"module bme_chain{suffix}\n", "bme_chain.sv")
    chain = replace_once(chain, f"  {module} u_", f"  {module}{suffix} u_", "bme_chain.sv")
    (out / f"bme_chain{suffix}.sv").write_text(chain)

    top = (out / "bme_top.sv").read_text()
    top = replace_once(top, f"  bme_chain {mutant['instance']} (", f"  bme_chain{suffix} {mutant['instance']} (",
                       "bme_top.sv")
    (out / "bme_top.sv").write_text(top)
    print(f"mutants: {args.mutant} applied to {mutant['instance']} only, in {module}{suffix}.sv")


if __name__ == "__main__":
    main()
