# Bellbird-DWC views of run 12

These Liberty models and the LEF abstract are the hand-off views of routed
run 12, release 1.2, kept so that every rebuild is compared with them. `make handoff` writes them into `build/flow/handoff` (`flow/write_views.tcl` and
`flow/liberty_views.py` for the Liberty models, `scripts/lef_keepout.py` for
the LEF), and the sign-off check `rebuilt` compares each one here with the
one just built. `doc/integration.rst` says what each file holds and how to
read it.

Replace them only with the views of a run that changes the layout, and
record that run in `runs/`.
