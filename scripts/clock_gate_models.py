# Clock gate models for netlist simulation

import gzip
import re
import sys

output, template_file, liberty_files = sys.argv[1], sys.argv[2], sys.argv[3:]

# take the model of one clock gate as the template of the others
with open(template_file) as template:
    model = template.read()
match = re.search(r"^module\s+(\w+)", model, re.MULTILINE)
if not match:
    sys.exit(f"clock gate models: no module in {template_file}")
modelled = match.group(1)
body = model[match.start():]

# collect the clock gate cells of every Liberty file
names = set()
for path in liberty_files:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        names.update(re.findall(r'^\s*cell\s*\(\s*"?(ICG\w+?)"?\s*\)', liberty.read(), re.MULTILINE))
names.discard(modelled)
if not names:
    sys.exit(f"clock gate models: no clock gate cell other than {modelled} in {len(liberty_files)} Liberty files")

# write the template once per cell under the cell's name
with open(output, "w") as models:
    models.write(f"// Clock gate models written by {sys.argv[0]} from {template_file} and the kit's Liberty\n")
    for name in sorted(names):
        models.write("\n" + body.replace(modelled, name, 1))
print(f"clock gate models: {len(names)} cells like {modelled} to {output}")
