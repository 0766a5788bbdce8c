#!/bin/sh
# OpenROAD with address randomisation off, for every stage of the flow and every project script.
# From one clock-tree database, the global route stage wrote one of two sets of guides with randomisation on, and the
# same set in every run with it off, which is also the set that a build on a second machine wrote (run record
# *A rebuild on another processor*). The layout then depends on the memory layout that the process is given.
exec setarch "$(uname -m)" -R openroad "$@"
