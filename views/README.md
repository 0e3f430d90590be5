# Committed views

The abstract `barbtail.lef` and the Liberty views `barbtail_slow.lib`, `barbtail_typ.lib` and `barbtail_fast.lib`
of the released macro are generated files. `make commit-views` copies them from `build/barbtail/views/` of the
final build and writes the pin table of the integration notes from the abstract. They are not edited by hand.
