#!/bin/sh
# Run-time copies of the placed slice's timing views for the engine's clock
# tree. The placed slice has no clock tree yet, so its views load clk_core
# with the whole unbuffered clock net (about 2 pF), where the routed slice
# presents one clock buffer. The copies give the pin 2 fF, a buffer's input
# and its wire, and change nothing else. Routed views need no copy.
set -e
views=$1
out=$2
mkdir -p "$out"
for corner in slow fast typ; do
    awk '/pin\("clk_core"\)/ { clock = 1 }
         clock && /capacitance :/ { sub(/capacitance : [0-9.]+/, "capacitance : 2.0"); clock = 0 }
         { print }' "$views/yt_slice_$corner.lib" > "$out/yt_slice_$corner.lib"
done
cp "$views/yt_slice.lef" "$out/yt_slice.lef"
