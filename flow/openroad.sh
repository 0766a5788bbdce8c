#!/bin/sh
# OpenROAD with address randomisation off, for every stage of the flow and every project script.
# From one clock-tree database of release 1.2, pin access in the global route stage gave one cell either of two access
# points with randomisation on, and the layout followed. With it off, runs in one folder and one environment took one
# outcome, but another environment and folder name took the other. So this makes a rebuild repeat in one place only;
# it does not pin the layout between clones or machines (run record *A rebuild on another processor*).
if setarch "$(uname -m)" -R true 2>/dev/null; then
  exec setarch "$(uname -m)" -R openroad "$@"
fi
echo "flow/openroad.sh: setarch cannot turn address randomisation off here, so OpenROAD runs with it on" >&2
exec openroad "$@"
