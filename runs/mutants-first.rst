First mutation run
==================

The first ``signoff run --only mutants,coverage`` on the bench of commit
``bdd1d55`` (MISS_ENTRIES 16) caught 25 of 30 mutants over all modules,
against a bar of 26, and 14 of 20 in control logic. Coverage was 100% of
lines and branches.

Every survivor lay in state that the RTL keeps per set or per stream in a
generate loop, or behind ``test_mode``: the written mask of one stream, the
pseudo-LRU update of one set, the translation-cache valid bits of one set
across a core reset, the stream bit of way 2's fill word, the pointer-cache
LRU bit of one set, and the test-mode bypass of the fabric reset synchronizer.
The bench reached only a few streams and sets, and never ran with
``test_mode`` high.

The bench gained phases over every stream and every set: all 256 streams
with all four sub-windows and a rewrite that must disable them, set pressure
over all 256 translation-cache sets and 128 pointer-cache sets with a
pseudo-LRU predictor, a core reset with every set full, and traffic with
``test_mode`` high. The design was not changed.

===================  ============  ============
Draw                 before        after
===================  ============  ============
all modules          25 of 30      30 of 30
control logic        14 of 20      20 of 20
bench cycles         44,885        69,437
===================  ============  ============

The clean-clone CI run of commit ``873dee0`` (MISS_ENTRIES 12) passed
``lock,design,bench,mutants`` in 668 s.
