Release 1.2 patches
===================

Release 1.2 adds the saturation report to release 1.1, whose sources stay frozen. ``make eco-src``
applies every patch here, in name order, to a copy of the sources in ``build/eco/src`` and points the
copy's ``design.json`` at it.

Saturation cases
----------------

The bench runs ``saturation`` and ``sat_reset`` read two cases from ``eco/cases/``. The patched
``model/make_cases.py`` generates them from fixed seeds, and they are not edited by hand::

    make eco-src
    BRE_PROJECT_ROOT=$PWD python3 build/eco/src/model/make_cases.py --only eco
    BRE_PROJECT_ROOT=$PWD python3 build/eco/src/model/make_cases.py --check

``BRE_PROJECT_ROOT`` tells the copy in the build folder where the project's case folders are.
``make ci-eco-test-model`` runs the patched model's tests and the check.

Both cases have R = 1 and LAMBDA = 64. A zero AMAT column (element 5) then gives a pivot of exactly
64, which saturates, and a column of modulus 1.8 (element 2) clamps the Gram diagonal at 32. Each
kind is placed so that its first saturation is in a subband other than 0 and other than the first
of the other kind, and both come again in subband 3, which SAT_INFO must ignore.

================  ===================  =====================  ==========
case              pivot saturation     coefficient clamp      SAT_INFO
================  ===================  =====================  ==========
sat_pivot_first   subbands 1 and 3     subbands 2 and 3       0x00008001
sat_coef_first    subbands 2 and 3     subbands 1 and 3       0x00004002
================  ===================  =====================  ==========

A case folder holds the same files as the bench cases of release 1.1 and ``sat_info.hex``, the
SAT_INFO word after the preparation.
