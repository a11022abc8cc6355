# ECO 02, BUSY at the hand-over and QUEUE_LEVEL in a core reset

Release 1.2 (commit cea7f00) has two faults in STATUS, both seen at the ports.

STATUS.BUSY falls for one core cycle when the loader hands a lone tile to the
sequencer. At the edge where `tile_accept` is 1 the loader clears
`tile_valid`, the last term of `loader_busy`, while `compute_busy` is a
register of `gen_active` and rises one edge later. A cfg edge in that cycle
reads BUSY 0 and gives OKAY to a RADIUS_SQ or KERNEL write, whose new value
then applies to the tile. The hand-over now counts in the next value of
`compute_busy`. The other terms of `busy` overlap at every edge where one of
them falls, because each of them is either a level of the loader or sampled
into the same `compute_busy` register.

QUEUE_LEVEL reads 1 with the queue empty at the first cfg edge of a core
reset that is first sampled between cfg edges. The pending push is counted as
`origin_toggle != push_seen`, and the core reset clears `push_seen` at its
first core edge but `origin_toggle` only at the next cfg edge. The pending term
is now left out while `core_rst_n` is low. FLUSH and CLEAR_ERRORS are compared
with their core copies only in the core domain, so no other toggle pair is
read on the cfg side.

## Patches

The patches are written against release 1.2, that is against the release
sources with ECO 01's patches applied, and `make eco02-copy` applies ECO 01's
patches and then these to a copy. The patches are listed in the table below.

| Patch             | File                     | Change                                                            |
|-------------------|--------------------------|-------------------------------------------------------------------|
| `rtl.patch`       | `rtl/kgrid_sequencer.sv` | `tile_accept` in the next value of `compute_busy`                 |
|                   | `rtl/kgrid_axil.sv`      | Pending push counted only while `core_rst_n` is high              |
| `gen_cases.patch` | `tests/gen_cases.py`     | Cases of the hand-over and queue-level parts                      |
| `bench.patch`     | `tb/kgrid_tb.sv`         | Hand-over part of `kernel_busy`, queue-level part of `core_reset` |

The copy's `design.json` is written by ECO 01's `design_json.py`, and the
sign-off configuration is `signoff/kgrid_eco02.toml`.

## Layout

The layout stages are those of ECO 01 (`flow/functional_eco.mk`), started
from release 1.2's final database. Three things differ in the patch finder.
The read data of STATUS changes only where one register address meets a core
reset, which 64 words of random vectors do not reach, so the finder draws
1,024. Neither change can be made by one gate on a net or an input pair of
the start netlist, because the new terms (`tile_accept` and `core_rst_n`)
lie outside the old cones. The finder then adds an AND2 that reads the net
itself and a nearby carrier of the new term, and moves every load of the net
to it. The pending push also feeds the write decode through one gate, whose
function there is unchanged, so that gate is copied with the old net for the
write decode. Without the copy, `core_rst_n` reached every register's write
enable and missed setup at SS by 27 ps.

## Checks

The targets are in `flow/eco02_function.mk` and `flow/eco02.mk`.

| Target              | Check                                                                          |
|---------------------|--------------------------------------------------------------------------------|
| `eco02-copy`        | Copy under `$(BUILD)/eco02/src`, patches applied with no fuzz, cases generated |
| `eco02-bench-first` | The new bench on release 1.2's RTL must fail in the two new parts only         |
| `eco02-function`    | `design`, `bench`, `coverage` and `mutants` of the copy                        |
| `eco02-gds`         | Layout of the ECO on release 1.2's final database                              |
| `signoff-eco02`     | Sign-off of the ECO's layout and the project's checks on it                    |
