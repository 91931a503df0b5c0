#!/bin/bash
# Release 1.2's routed layout timed on the installed kit's cell Liberty (revision 0.1.4).
#
# Usage: tools/kit_liberty_1_2.sh RELEASE_1_2_BUILD WORK
#   RELEASE_1_2_BUILD  the build folder of 'git checkout 77f1a19 && make signoff' (or make pnr pnr-gds)
#   WORK               an empty folder for the copy and its runs
#
# The layout keeps its own technology LEF, which it was routed with, so only the Liberty changes:
# the partition's timing views are written again from its routed database on the kit's Liberty,
# one laypnr session a corner, and sign-off's timing runs at both levels with this commit's
# configurations less their [platform] LEFs and the 512x64 SRAM's LEF and GDS. The ten worst
# setup paths of each level at the slow corner follow, and flat timing with its clock balance.
set -euo pipefail
release_build=$(realpath "$1")
work=$(realpath -m "$2")
root=$(git rev-parse --show-toplevel)
mkdir -p "$work/build"
git -C "$root" ls-files -z | (cd "$root" && tar --null -cf - -T -) | tar -C "$work" -xf -
cp -a "$release_build/pnr" "$release_build/synth" "$work/build/"
cd "$work"

# Configurations that change the Liberty alone
for level in ibe_channel ibe_top; do
  python3 - "signoff/$level.toml" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
text, platform = re.subn(r"\[platform\]\n(?:.*\n){3}", "", text)
text, macro = re.subn(r'(name = "RM_IHPSG13_1P_512x64_c2_bm_bist"\n)lef = .*\ngds = .*\n', r"\1", text)
if platform != 1 or macro != 1:
    sys.exit(f"{path}: expected one [platform] table and one 512x64 LEF and GDS, found {platform} and {macro}")
open(path, "w").write(text)
EOF
done

# The partition's views on the kit's Liberty, one session a corner
for corner in slow typ fast; do
  env DESIGN=ibe_channel NETLIST=build/synth/ihp/channel/synth.v SDC=constraints/ibe_channel.sdc IBE_KIT=ihp \
    IBE_MODE=flow CORNER=$corner STAGE=7_route IBE_VIEWS=1 \
    laypnr -threads 4 -no_splash -exit -log build/pnr/ibe_channel/abstract_$corner.log flow/abstract.tcl > /dev/null
done
for corner in slow typ fast; do
  grep -q "read $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/" build/pnr/ibe_channel/abstract_$corner.log
done

# Sign-off's timing of both levels
signoff run signoff/ibe_channel.toml --only timing -j 4 --out build/signoff/kit_liberty_channel | tail -3 || true
signoff run signoff/ibe_top.toml --only timing -j 4 --out build/signoff/kit_liberty_top | tail -3 || true

# The ten worst setup paths of each level at the slow corner
for level in channel top; do
  env DESIGN=ibe_$level SDC=constraints/ibe_$level.sdc IBE_KIT=ihp IBE_MODE=func \
    SIGNOFF_RUN=build/signoff/kit_liberty_$level CORNER=slow COUNT=10 FIGURES=build/kit_liberty_${level}_paths.txt \
    openroad -threads 4 -no_splash -exit -log build/kit_liberty_${level}_paths.log flow/worst_paths.tcl > /dev/null
  cat build/kit_liberty_${level}_paths.txt
done

# Flat timing and the clock balance across the levels
make flat-timing FLAT_CHANNEL_RUN=build/signoff/kit_liberty_channel FLAT_TOP_RUN=build/signoff/kit_liberty_top \
  FLAT_STAGE_BALANCE=build/pnr/ibe_top/8_antenna.clock_balance || true
