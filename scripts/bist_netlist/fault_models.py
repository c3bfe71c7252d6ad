#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Each macro model is copied with a stuck read bit that only a plusarg turns on:
# +bist_fault=PART sticks bit +bist_fault_bit=N (default 0) at 1 in every instance whose
# hierarchical name holds PART. Without the plusarg the copy reads as the model does.
HOOK = """
  logic [{high}:0] fault_mask = '0;

  function automatic bit scope_holds(string scope, string part);
    for (int i = 0; i + part.len() <= scope.len(); i++)
      if (scope.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string part;
    int    position;
    position = 0;
    if ($value$plusargs("bist_fault=%s", part) && scope_holds($sformatf("%m"), part)) begin
      void'($value$plusargs("bist_fault_bit=%d", position));
      fault_mask[position] = 1'b1;
      $display("BIST FAULT bit %0d of %m stuck at 1", position);
    end
  end
"""

READ = re.compile(r"^(\s*)(\w+)\s*<=\s*mem\[(\w+)\];\s*$", re.M)
OUTPUT = r"output\s+logic\s*\[(\d+):0\]\s*{name}\b"


def add_hook(text, path):
    reads = READ.findall(text)
    if len(reads) != 1:
        sys.exit(f"fault models: {path} has {len(reads)} read assignments, not one")
    indent, output, address = reads[0]
    width = re.search(OUTPUT.format(name=output), text)
    if not width:
        sys.exit(f"fault models: no output declaration of {output} in {path}")
    text = READ.sub(f"{indent}{output} <= mem[{address}] | fault_mask;", text)
    header_end = text.index(");") + 2
    return text[:header_end] + "\n" + HOOK.format(high=width.group(1)) + text[header_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, help="folder for the copies")
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()
    out = Path(args.output)
    out.mkdir(parents=True, exist_ok=True)
    for model in args.models:
        path = Path(model)
        (out / path.name).write_text(add_hook(path.read_text(), path))


if __name__ == "__main__":
    main()
