# Release 1.3 sources, kept for comparison

This folder holds release 1.3's RTL and its 140 MHz constraints, as shipped on
release 1.3's masks. It is read-only: nothing in it is edited, and
`MD5SUMS` lists every file, which `tests/sources_intact.sh` checks in CI.

| file | came from |
|---|---|
| `rtl/`, with the `rtl/ihp` and `rtl/sky130` wrappers | `rtl/` of commit 030bdb9 (release 1.3.2, tag `v1.3.2`), which is release 1.2's frozen RTL, with that commit's `eco/diopside_eco1.patch` applied (STATUS bit 5 and ID 0x44500003) |
| `flow/diopside.sdc`, `flow/diopside_shift.sdc` | `flow/` of commit 030bdb9: the functional and shift constraints at 7.14 ns |
| `rtl_ihp.f`, `rtl_sky130.f` | the file lists of commit 030bdb9's `flow/`, with paths into this folder |

Two checks read it. The netlist compare runs the 2.0 IHP netlist against
this RTL cycle for cycle, and the hand-off times the 2.0 layout with this
constraints pair at both corners for machines that run at 140 MHz.
`flow/sdc_period.py` writes the flow's 6.25 ns pair from the same files.
