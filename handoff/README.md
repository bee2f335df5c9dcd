# Hand-off views

Generated files: `make handoff-copy` copies them from `build/handoff/`,
where `make handoff-views` writes them from the final database of each
level (flow/handoff/netlists.tcl, constraints.tcl, flow/zcull/abstract.tcl
and flow/zcull_tile/abstract.tcl, with flow/common/view_derate.tcl). Do
not edit them. `manifest.txt`, written from the build on a clean tree,
names the commit that made each level's final database and the commit at
which the views were collected; the `[[rebuilt]]` entries of both sign-off
configurations compare the committed views with the views built again.

| file | content |
|---|---|
| `LEVEL.lef` | abstract of the level |
| `LEVEL_SS.lib`, `_TT`, `_FF` | timing view, one corner a session, no driving cell on the clock; setup and hold arcs carry the level's derates; read with an early cell derate of 0.90 (integration notes, section 10) |
| `LEVEL.v` | final netlist without physical cells |
| `LEVEL_lvs.v` | netlist with supply pins and physical cells, for the chip's LVS |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | constraints of each mode with the port budgets |
| `manifest.txt` | the commits that made the databases, and sizes and SHA-256 of the databases, GDS and SPEF (which are not committed) |
