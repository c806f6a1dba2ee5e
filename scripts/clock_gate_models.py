# Clock gate models for netlist simulation

import gzip
import re
import sys

output, liberty_files = sys.argv[1], sys.argv[2:]
skipped = set()
while liberty_files and liberty_files[0] == "--skip":
    skipped.add(liberty_files[1])
    liberty_files = liberty_files[2:]

# collect the clock gate cells of every Liberty file
names = set()
for path in liberty_files:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        names.update(re.findall(r'^\s*cell\s*\(\s*"?(ICG\w+?)"?\s*\)', liberty.read(), re.MULTILINE))
names -= skipped
if not names:
    sys.exit(f"clock gate models: no clock gate cell in {len(liberty_files)} Liberty files")

# write one latch-and-AND model per cell, as rtl/models has for ICGx1
with open(output, "w") as models:
    models.write(f"// Clock gate models written by {sys.argv[0]} from the kit's Liberty\n")
    for name in sorted(names):
        models.write(f"""
module {name} (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
""")
print(f"clock gate models: {len(names)} cells to {output}")
