r04: crossing and structure checks on the routed netlist
========================================================

Commit f74cf2b (``BUILD=/var/cache/dupion/b2``), then ``signoff run --only
crossings,structure,equiv,rtl,parasitics,electrical``. With the names fixed the netlist could be read,
and the checks found::

    FAIL  structure    4 of 6 items passed, 58 s
        fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
        fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
    FAIL  crossings    1 of 2 items passed, 211 s
        fail unlisted/func: 155 crossings with no [[crossing]] entry

The crossings were those of the design: the four synchronized flags of the register crossing and the
interrupt, the two resets into their synchronizers, and the held request payload and answer. Each now
has an entry with its scheme and reason in the sign-off configuration. ``htrans[0]`` is unread by
design, since an AHB-Lite slave only needs ``htrans[1]``; it is allowed with that reason. The fighting
drivers on ``scan_out[0]`` belong to this build's tie handling, which the next build (r05) replaced with
a port buffer; r05 shows whether it is gone.
