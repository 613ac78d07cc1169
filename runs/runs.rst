Runs
====

One row a run that decided something. WNS and TNS are for ``clk`` at the slow corner in the ``func`` mode, by the
stage's own estimate up to the clock tree and by sign-off's extraction after routing. DRC is the router's count. Area is
the cell and SRAM area of the netlist the run started from. Records of each run are in the files named in the first
column.

=============================== ========== ======= ======== ======= ======== ===== ======== =========
Run                             Stage      WNS ns  TNS ns   Hold ns Overflow DRC   Cells    Area mm2
=============================== ========== ======= ======== ======= ======== ===== ======== =========
001-trial-synthesis (LANES = 4) synthesis  -1.40   n/a      n/a     n/a      n/a   201,421  4.20
001-trial-synthesis (LANES = 2) synthesis  -0.99   -1,252   n/a     n/a      n/a   95,622   2.06
002-first-placements R3         placement  -0.47   -102     n/a     n/a      n/a   201,421  4.20
002-first-placements R4         placement  +0.22   0        n/a     n/a      n/a   192,526  4.12
002-first-placements R7         placement  +0.36   0        n/a     n/a      n/a   104,908  2.24
003-floorplan-for-routing C0    placement  +0.36   0        n/a     68,932   n/a   104,908  2.24
003-floorplan-for-routing Z4    placement  +0.30   0        n/a     5,489    n/a   104,908  2.24
003 committed flow              cts        +0.12   0        +0.02   179      n/a   104,908  2.24
004-first-route                 route      -2.42   -368     met     345      0     104,908  2.24
005 run D                       route      -0.44   -12.34   +0.036  713      0     108,085  2.30
007 run E                       route      -0.089  -0.089   met     344      0     107,441  2.29
007 run F (route stage's own)   route      -12.78  -5,068   -0.01   691      0     107,441  2.29
007 run G                       eco        +0.231  0        +0.050  n/a      0     107,441  2.29
008 guard revision              guard ECO  +0.221  0        +0.050  n/a      0     107,441  2.29
013 run H1 (route stage's own)  route      -0.95   -7.89    +0.01   214      0     107,441  2.29
013 run H2                      eco        +0.206  0        -0.012  136      0     107,441  2.29
013 run H3 (route stage's own)  route      +0.42   0        +0.04   114      0     107,441  2.29
013 run H4                      eco        +0.296  0        +0.052  165      0     107,441  2.29
014 base revision               sign-off   +0.296  0        +0.052  165      0     107,441  2.29
014 guard revision              sign-off   +0.270  0        +0.052  165      0     107,441  2.29
016 spare cells (eco stage's)   eco        +0.617  0        +0.038  118      n/a   107,441  2.29
019 rails under keep-out strap  sign-off   +0.023  0        +0.031  176      0     107,441  2.29
019 the same, rails taken out   sign-off   +0.270  0        +0.053  110      0     107,441  2.29
017 views per corner            views      +0.296  0        +0.052  165      0     107,441  2.29
018 base, with grounded fill    fill STA   -0.007  n/a      +0.047  n/a      n/a   107,441  2.29
018 guard, with grounded fill   fill STA   -0.012  n/a      +0.047  n/a      n/a   107,441  2.29
020 release 1.1 layout, base    sign-off   +0.270  0        +0.053  110      0     107,441  2.29
020 release 1.1 layout, guard   sign-off   +0.175  0        +0.029  110      0     107,441  2.29
023 release 1.1, base           sign-off   +0.270  0        +0.053  110      0     107,441  2.29
023 release 1.1, guard          sign-off   +0.175  0        +0.029  110      0     107,441  2.29
022 hangover (stage's own)      metal ECO  +0.563  0        -0.008  n/a      0     107,441  2.29
024 release 1.2, base           sign-off   +0.270  0        +0.053  110      0     107,441  2.29
024 release 1.2, guard          sign-off   +0.175  0        +0.029  110      0     107,441  2.29
024 release 1.2, hangover       sign-off   +0.175  0        +0.029  110      0     107,441  2.29
026 guard on leaves (stage's)   guard ECO  +0.56   0        -0.01   n/a      0     107,441  2.29
027 release 1.3, base           sign-off   +0.270  0        +0.053  110      0     107,441  2.29
027 release 1.3, guard          sign-off   +0.175  0        +0.054  110      0     107,441  2.29
027 release 1.3, hangover       sign-off   +0.175  0        +0.054  110      0     107,441  2.29
028 power of release 1.3        analysis   +0.270  0        +0.053  110      0     107,441  2.29
029 A gated RTL (eco stage's)   eco        +0.63   0        +0.05   194      0     106,102  2.28
029 B write-hold gates placed   eco        -0.24   n/a      +0.06   66       0     106,102  2.28
029 C weak nets buffered        eco        +0.46   0        +0.06   66       0     106,102  2.28
029 D frozen outline            eco        +0.65   0        +0.04   84       0     106,102  2.28
029 D base revision             sign-off   +0.280  0        +0.023  84       0     106,102  2.28
030 release 2.0, base           sign-off   +0.280  0        +0.023  84       0     106,102  2.28
030 release 2.0, guard          sign-off   +0.252  0        +0.023  84       0     106,102  2.28
030 release 2.0, hangover       sign-off   +0.251  0        +0.023  84       0     106,102  2.28
031 rebuilt, base               sign-off   +0.280  0        +0.023  84       0     106,102  2.28
031 rebuilt, guard              sign-off   +0.252  0        +0.023  84       0     106,102  2.28
031 rebuilt, hangover           sign-off   +0.251  0        +0.023  84       0     106,102  2.28
032 release 2.1, base           sign-off   +0.229  0        +0.043  432      0     109,618  2.32
032 release 2.1, guard          sign-off   +0.229  0        +0.043  432      0     109,618  2.32
032 release 2.1, hangover       sign-off   +0.229  0        +0.043  432      0     109,618  2.32
033 first route, margin 0.4     route      -0.24   -0.24    +0.02   239      0     110,660  2.33
033 route, GR repair to zero    route      +0.43   0        +0.02   188      0     110,660  2.33
033 release 2.2, base           sign-off   +0.170  0        -0.032  188      0     110,660  2.33
033 release 2.2, guard          sign-off   +0.170  0        -0.033  188      0     110,660  2.33
033 release 2.2, hangover       sign-off   n/a     n/a      -0.033  188      0     110,660  2.33
034 cts, regions in place       cts        +0.44   0        +0.01   n/a      n/a   110,660  2.33
034 cts, regions lifted         cts        +0.52   0        +0.06   n/a      n/a   110,660  2.33
034 route, cut resistance       route      +0.41   0        +0.08   103      0     110,660  2.33
034 release 2.3, base           sign-off   +0.257  0        +0.100  103      0     110,660  2.33
034 release 2.3, guard          sign-off   +0.145  0        +0.100  103      0     110,660  2.33
034 release 2.3, hangover       sign-off   +0.142  0        +0.100  103      0     110,660  2.33
035 release 2.3, mended fill    fill STA   +0.109  n/a      +0.097  n/a      n/a   110,660  2.33
035 guide route unweighted      route      +0.43   0        +0.08   68       0     110,660  2.33
035 release 2.4, base           sign-off   +0.239  0        +0.100  68       0     110,660  2.33
035 release 2.4, guard          sign-off   +0.016  0        +0.100  68       0     110,660  2.33
035 release 2.4, hangover       sign-off   +0.013  0        +0.100  68       0     110,660  2.33
=============================== ========== ======= ======== ======= ======== ===== ======== =========
