====
Runs
====

Each run is named as in the records below. Timing is at the slow corner with 5% OCV and 0.25 ns
setup uncertainty; hold is at the fast corner. Before the clock tree the clocks are ideal and the
parasitics are estimated. Area is standard-cell area plus macros where a database exists.

=======================  ===========  =========  ========  ==========  =========  ========  ====  ===============================
run                      commit       stage      WNS (ns)  TNS (ns)    hold (ns)  overflow  DRC   area
=======================  ===========  =========  ========  ==========  =========  ========  ====  ===============================
lane-synth-taps8         61338e5      synthesis  n/a       n/a         n/a        n/a       n/a   19,662 logic cells, 265,479 um2
lane-place-taps8         61338e5      placement  +0.156    0           -0.51      n/a       n/a   691,827 um2, 55.5%
lane-synth-taps6         610f249      synthesis  n/a       n/a         n/a        n/a       n/a   17,393 logic cells
lane-place-taps6         610f249      placement  +0.23     0           -0.49      n/a       n/a   660,955 um2, 53%
top-place-1              before       placement  -2.20     -593        -0.05      n/a       n/a   22,735 logic cells, band 49.3%
                         610f249
mutants-baseline-1       610f249      mutants    n/a       n/a         n/a        n/a       n/a   failed: capture reads
mutants-2                0ff9671      mutants    n/a       n/a         n/a        n/a       n/a   passed, 5 survivors
top-place-2              f6a04a4      placement  -1.08     -3.70       -0.38      n/a       n/a   20,639 logic cells, band 49.3%
mutants-3                f6a04a4      mutants    n/a       n/a         n/a        n/a       n/a   26 of 30, 19 of 20 control
lane-route-1             before       routed     +0.14     0           +0.06      0         0     sign-off: slack, electrical
                         1f2300d
lane-signoff-1           before       sign-off   -0.037    -0.037      +0.06      0         0     FAIL: gatesim, slack, electrical
                         1f2300d
lane-route-2             1f2300d      routed     -0.23     -0.23       +0.04      0         0     57.1%
lane-signoff-2           1f2300d      sign-off   -0.435    -0.435      +0.041     0         0     FAIL: slack, electrical, record
lane-eco-1               844cd8c      ECO        +0.072    0           +0.041     0         0     326,893 um2 of cells
lane-signoff-3           844cd8c      sign-off   +0.072    0           +0.041     0         0     all checks pass; 3 stale pending rows
lane-signoff-4           066ceda      sign-off   +0.072    0           +0.041     0         0     SIGNOFF PASS
lane-signoff-5           ee747f6      sign-off   +0.072    0           +0.041     0         0     SIGNOFF PASS, bench of 5f6c911
top-route-1              7155128      routed     n/a       n/a         n/a        0         0     H-tree, band tree, early branch
top-signoff-1            7155128      sign-off   -1.159    -128.7      -1.406     0         0     FAIL: name clash, AXI ready hold
top-route-2              78870b2      routed     n/a       n/a         n/a        0         0     AXI readies on axi_clk; 20,669 logic cells
top-signoff-2            279d38c      sign-off   -1.234    -162.1      met        0         n/a   stopped in DRC; 311 setup endpoints
top-eco-1                2db57d9      ECO        -0.79     -13.0       n/a        0         0     474 cells changed, 1,025 nets rerouted
top-signoff-3            2db57d9      sign-off   -1.308    -65.5       -0.254     0         0     see the record
lane-signoff-6           cc2e304      sign-off   +0.072    0           +0.041     0         0     FAIL: bench cases older than the model
lane-signoff-7           ac40938      sign-off   +0.072    0           +0.041     0         0     SIGNOFF PASS; top levels passes
top-synth-reset          6cd31b7      synthesis  n/a       n/a         n/a        n/a       n/a   22,090 cells, 2,860 flip-flops
top-place-reset          6cd31b7      placement  -0.70     -0.75       -0.26      n/a       n/a   band 49.0%, one reset per unit
top-cts-reset            6cd31b7      CTS        -0.86     -34.2       n/a        n/a       n/a   reset paths met, not repaired
mutants-reset            6cd31b7      mutants    n/a       n/a         n/a        n/a       n/a   29 of 30, 18 of 20 control
lane-outline-3           fce9c18      sign-off   -0.116    -0.144      +0.096     0         2     FAIL: drc (NW.b1), slack, electrical
lane-signoff-9           c3da668      sign-off   +0.262    0           +0.079     0         0     FAIL: clock slew of one register
lane-signoff-10          6588c86      sign-off   +0.278    0           +0.081     0         0     SIGNOFF PASS, 52.1%, --record
top-route-3              6588c86      gl. route  +0.083    0           n/a        0         n/a   after 266, 195 and 64 overflow
top-signoff-4            6588c86      sign-off   +0.112    0           +0.080     0         0     30 passed; FAIL record (stale row)
top-signoff-5            6588c86      sign-off   +0.112    0           +0.080     0         0     SIGNOFF PASS, --record, same DB
lane-release-1           6588c86      --release  +0.278    0           +0.081     0         0     SIGNOFF PASS, 30 checks
top-release-1            6588c86      --release  +0.112    0           +0.080     0         0     SIGNOFF PASS, 31 checks
release-2 top            1f8c946      sign-off   -0.031    -0.057      n/a        0         n/a   FAIL slack: axi_aclken to 2 gates
release-3 lane           64e4aad      sign-off   +0.278    0           +0.081     0         0     SIGNOFF PASS, make signoff
release-3 top            64e4aad      sign-off   +0.122    0           +0.036     0         n/a   slack passed; stopped in DRC
release-4 lane           c08be08      sign-off   +0.278    0           +0.081     0         0     SIGNOFF PASS, 30 checks
release-4 top            c08be08      sign-off   +0.122    0           +0.036     0         0     SIGNOFF PASS, 31 checks
lane-release-2           c08be08      --release  +0.278    0           +0.081     0         0     SIGNOFF PASS, 30 checks
top-release-2            c08be08      --release  +0.122    0           +0.036     0         0     SIGNOFF PASS, 31 checks
top-signoff-6            c9f93d0      sign-off   +0.180    0           +0.109     0         16    FAIL lvs, routing, drc, structure
top-signoff-7            6b6e1db      sign-off   +0.173    0           +0.104     0         0     SIGNOFF PASS, --record
release-5 lane           e747405      sign-off   +0.278    0           +0.081     0         0     SIGNOFF PASS, 30 checks
release-5 top            e747405      sign-off   +0.173    0           +0.104     0         0     SIGNOFF PASS, 31 checks
lane-release-3           e747405      --release  +0.278    0           +0.081     0         0     SIGNOFF PASS, 30 checks
top-release-3            e747405      --release  +0.173    0           +0.104     0         0     SIGNOFF PASS, 31 checks
lane-signoff-11          e747405      sign-off   +0.278    0           +0.081     0         0     SIGNOFF PASS, --record, same DB
lane-patch-1             before       ECO        -5.243    n/a         n/a        0         0     new cells legalized from one point
                         ba3dc2d
lane-patch-2             before       ECO        +0.24     0           +0.05      0         0     global placement of new cells
                         ba3dc2d
lane-eco-signoff-1       before       sign-off   +0.277    0           +0.081     0         0     FAIL electrical (fanout), faults
                         ba3dc2d
lane-eco-signoff-2       before       sign-off   +0.277    0           +0.081     0         0     SIGNOFF PASS, 31; array table
                         ba3dc2d
top-eco-signoff-1        before       sign-off   n/a       n/a         n/a        0         n/a   ERROR frozen: start is the final
                         ba3dc2d
lane-patch-4             ba3dc2d      ECO        +0.103    0           +0.053     0         0     550 added, 121 removed
lane-eco-signoff-3       ba3dc2d      sign-off   +0.276    0           +0.081     0         0     SIGNOFF PASS, 31, --record
lane-eco-release-1       ba3dc2d      --release  +0.276    0           +0.081     0         0     SIGNOFF PASS, 32 checks
top-eco-signoff-2        ba3dc2d      sign-off   +0.173    0           +0.104     0         n/a   FAIL frozen; lane run not ended
top-eco-signoff-3        ba3dc2d      sign-off   +0.173    0           +0.104     0         0     30 passed; frozen outline (tool)
release-6 lane           8669ba8      sign-off   +0.278    0           +0.081     0         0     SIGNOFF PASS, 30 checks
release-6 top            8669ba8      sign-off   +0.173    0           +0.104     0         0     SIGNOFF PASS, 31 checks
release-6 ECO lane       8669ba8      sign-off   +0.277    0           +0.081     0         0     SIGNOFF PASS, 32; eco-built fail
release-6 ECO top        8669ba8      sign-off   +0.173    0           +0.104     0         0     OPEN, 31 passed; frozen (tool)
frozen-retry-1           8669ba8      --only     n/a       n/a         n/a        n/a       n/a   outline open again, 1.6d
frozen-retry-2           8669ba8      --only     n/a       n/a         n/a        n/a       n/a   ERROR: start is the final layout
release-7 lane           8d65928      sign-off   +0.278    0           +0.081     0         0     SIGNOFF PASS, 30 checks
release-7 top            8d65928      sign-off   +0.173    0           +0.104     0         0     SIGNOFF PASS, 31 checks
release-7 ECO lane       8d65928      sign-off   +0.277    0           +0.081     0         0     SIGNOFF PASS, 32 checks
release-7 ECO top        8d65928      sign-off   +0.173    0           +0.104     0         0     OPEN, 31 passed; frozen (tool)
lane-eco-release-2       8d65928      --release  +0.277    0           +0.081     0         0     SIGNOFF PASS, 32 checks
top-eco-release-1        8d65928      --release  +0.173    0           +0.104     0         0     FAIL frozen (open row)
frozen-retry-3           8d65928      --only     n/a       n/a         n/a        n/a       n/a   outline open again, 1.6d
frozen-retry-4           8d65928      --only     n/a       n/a         n/a        n/a       n/a   ERROR: DEF layout is the start
top-eco-mutants-sweep    e55bb7f      mutants    n/a       n/a         n/a        n/a       n/a   ECO top 29 of 30, 18 of 20 control
release-9 lane           adcd57f      sign-off   +0.278    0           +0.081     0         0     SIGNOFF PASS, 30 checks
release-9 top            adcd57f      sign-off   +0.173    0           +0.104     0         0     SIGNOFF PASS, 31 checks
release-9 ECO lane       adcd57f      sign-off   +0.277    0           +0.081     0         0     SIGNOFF PASS, 32 checks
release-9 ECO top        adcd57f      sign-off   +0.173    0           +0.104     0         0     OPEN, 31 passed; frozen (tool)
frozen-retry-5           adcd57f      --only     n/a       n/a         n/a        n/a       n/a   outline open again, 1.6d
lane-eco-release-3       adcd57f      --release  +0.277    0           +0.081     0         0     SIGNOFF PASS, 32 checks
grow-damp-whole-1        adcd57f      sign-off   +0.173    0           +0.104     0         0     FAIL mutants 23/30, frozen, goals
grow-damp-signoff-2      f9e7dd8      sign-off   +0.173    0           +0.104     0         0     OPEN, 29 passed; --record
grow-damp-release-1      f9e7dd8      --release  +0.173    0           +0.104     0         0     FAIL frozen, goals, record
grow-damp-release-2      f9e7dd8      --release  +0.173    0           +0.104     0         0     FAIL frozen, goals (open rows)
top-eco-release-2        f9e7dd8      --release  +0.173    0           +0.104     0         0     FAIL frozen (open row)
release-10 lane          f9e7dd8      sign-off   +0.278    0           +0.081     0         0     SIGNOFF PASS, 30 checks
release-10 top           f9e7dd8      sign-off   +0.173    0           +0.104     0         0     SIGNOFF PASS, 31 checks
release-10 ECO lane      f9e7dd8      sign-off   +0.277    0           +0.081     0         0     SIGNOFF PASS, 32; 790 rerouted
release-10 ECO top       f9e7dd8      sign-off   +0.173    0           +0.104     0         0     OPEN, 31 passed; frozen (tool)
release-10 grow-damp     f9e7dd8      sign-off   +0.173    0           +0.104     0         0     OPEN, 30 passed; frozen, goals
lane-ir-1                c33193b      IR drop    n/a       n/a         n/a        n/a       n/a   release 1.1 lane: 0.159% VDD
lane-eco-signoff-4       11296fd      sign-off   +0.277    0           +0.081     0         0     SIGNOFF PASS, 32; 793 rerouted
top-eco-patch-1          11296fd      ECO        +0.24     0           n/a        0         0     1 gate added, 3 nets rerouted
top-eco-signoff-4        11296fd      sign-off   +0.173    0           +0.104     0         0     SIGNOFF PASS, 32; frozen passes
grow-damp-signoff-3      11296fd      sign-off   +0.173    0           +0.104     0         0     OPEN, 31 passed; goals
dev-signoff-1 lane       11296fd      sign-off   +0.278    0           +0.081     0         0     SIGNOFF PASS, 30 checks
dev-signoff-1 top        11296fd      sign-off   +0.173    0           +0.104     0         0     FAIL: lvs, levels, record, drc
top-rerun-1              a62afd9      sign-off   n/a       n/a         n/a        n/a       0     6 pass: drc, lvs, levels, power, ir
=======================  ===========  =========  ========  ==========  =========  ========  ====  ===============================

Records: `release runs <release.rst>`_, `log-magnitude ECO <log-magnitude-eco.rst>`_, `fit_valid ECO <fit-valid-eco.rst>`_, `H-tree pre-routed on its layers <htree-preroute.rst>`_, `random AXI stress case <stress.rst>`_, `lane first synthesis and TAPS <lane-first-synthesis.rst>`_,
`lane placement <lane-placement.rst>`_, `top first placement <top-first-placement.rst>`_,
`capture packer and the mutant baseline <capture-packer.rst>`_,
`top timing at placement <top-placement-timing.rst>`_,
`lane clock tree, routing and sign-off <lane-signoff.rst>`_,
`lane ECO <lane-eco.rst>`_,
`top clock tree, routing and sign-off <top-signoff.rst>`_,
`top core reset tree <top-reset-tree.rst>`_.
