r19: release 1.2's layout timed at 900 ps
=========================================

The first run of speed grade 1G1 changes nothing in the layout. Release 1.2's routed database (commit 0fc3aa4,
build r18) was timed with the grade's constraints, where only core_clk's period and the bounds derived from it
differ, on sign-off's own slow-corner parasitics of that layout::

  PATHS_DEF=<r18>/6_final.def PATHS_SPEF=<r18 sign-off>/parasitics/SS.spef PATHS_MODE=func PATHS_CORNER=slow \
  PATHS_LEVEL=sedge_rad_1g1 PATHS_COUNT=10 PATHS_ROWS=80 PATHS_TABLE=table_slow.tsv \
  openroad -exit -no_splash -threads 4 scripts/path_table.tcl

Worst setup is -60.3 ps, with 1,609 failing endpoints and a total of -53.0 ns. Hold is unchanged (+26.7 ps at SS).

Failing endpoints by unit and class
-----------------------------------

==========  ==========================  =========  ========  =========
unit        class                       endpoints  worst ps  total ps
==========  ==========================  =========  ========  =========
u_dmrs      register to register        671        -59.6     -21,989
u_comb      register to register        408        -56.4     -14,789
u_peak      register to register        274        -60.3     -8,731
u_corr      register to register        246        -57.0     -7,147
u_comb      input port (sym_ready)      2          -50.9     -101
u_report    input port (rpt_ready)      2          -49.7     -77
top         clock gate enable (u_peak)  4          -47.5     -157
u_ingress   register to register        1          -6.0      -6
u_regs      input port (rst_fabric_n)   1          -1.3      -1
==========  ==========================  =========  ========  =========

The sample interface passes. ``sample_ready`` leaves its register with +24.9 ps at 900 ps, and no ``sample_data``
path fails. The ready inputs of the east edge miss by about 50 ps. Their queue pops had about 100 ps to spare at
1.0 GHz, and the grade keeps their 450 ps budget.

The worst paths
---------------

======  ========  =====  =========  ========  ===========  ==========================================================
slack   levels    cells  clock      SLVT      skew room    path
ps                ps     share ps   gain ps   ps
======  ========  =====  =========  ========  ===========  ==========================================================
-60.3   23        777    13.7       27.8      328          u_corr.peak_low[90] -> u_peak.u_power_low.high_low[2][15]
-59.6   30        823    4.8        29.6      669          u_dmrs.lanes[0].u_power.conj_s1 -> sum_re[31]
-57.7   24        838    -3.1       144.9     395          u_dmrs.u_post.p_re[0] -> u_dmrs.quality_upper[38]
-57.0   22        792    22.2       24.6      361          u_corr.peak_high[9] -> u_peak.u_power_high.high_low[0][16]
-57.0   22        792    16.7       38.7      487          u_corr.factor_im[9] -> lane_datapath[1].u_cmul.ii_high[22]
======  ========  =====  =========  ========  ===========  ==========================================================

Over the 80 worst endpoints the paths have 17 to 33 cells (median 25) and 760 to 843 ps of cell delay, and wires
add 2 to 45 ps. Most cells on them are already LVT or SLVT. The clock's share (launch less capture less the
reconvergence credit) is -4 to 36 ps, median 13 ps, so a shorter clock tree buys little, as the design review's
finding G3 says.

* A lower threshold voltage (every logic cell of the path moved to SLVT, measured) gives 0.1 to 190 ps, median 27 ps.
  It alone closes 13 of the 80.
* The longest run of full-adder and majority cells is 1 to 15 cells, median 4, so a ripple carry is not what limits
  most of these paths. Only runs of 15 cells in ``u_dmrs.lanes[*].u_derotate`` would gain much (about 200 ps by the
  estimate).
* The capturing registers' own outputs have 328 to 739 ps of setup slack on 79 of the 80 paths, so a later capture
  clock has room there. Hold at FF was not looked at in this run.
* Lower threshold voltage and skew room together cover 76 of the 80.

Decision
--------

No path needs more than synthesis, threshold voltage and skew can give, so the RTL stays at release 1.0's and no
1.0 GHz re-sign-off follows from it. Release 1.2's synthesis estimated its netlist to meet 1.0 GHz by 3 ps, while
its layout misses 900 ps by 60 ps. The grade's synthesis therefore builds its paths against 780 ps, where the
estimate meets 819 ps (1% more logic area than against 900 ps). The east-edge ready inputs and the four clock gate
enables in ``u_peak`` are left to the layout's repair.
