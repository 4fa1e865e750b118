.. ============================================================
.. runs.rst  Table of the runs of the block
.. ============================================================

==========
Runs table
==========

Every run of the flow that decided something is listed, failed ones too,
with the stage it reached. Slack is setup slack at ss, 1.60 V, 100 C, 0.4 ns
uncertainty and 5% derate, as the placement stage reports it after its
repair. Area is the placed standard-cell and tap area. Hold is the flow's
own repair target after the tree (0.15 ns margin at both corners), and
overflow the global router's count where it stopped. From G05 on, slack is
that of the global routes' parasitics after the run's repair (before any
repair for G09, G11 and G14; G11's figure is the setup slack that repair
reads, G14's the flow's report), and hold the worst hold slack read there;
DRC is the detailed router's count at its last pass. D05's figures are the
flow's final report on the extracted wires (OpenRCX, slow and fast corners
loaded together); S01's are sign-off's worst over both modes and three
corners, its DRC the KLayout deck's markers, and for both the area is
sign-off's cell area without taps or fill. The records are synthesis.rst (R
runs), bench.rst (B runs), placement.rst (P runs), cts.rst (C and G runs),
route.rst (the routed runs and the closure stage's K runs, whose figures are the stage's own after its repair and before its detailed route, the overflow that of the stage's own global route; K07's and K08's figures at the stage's end are in route.rst, sections 25 and 26; K09 to K11 were lost with their work folders, section 27; K14's DRC is the count left by its second reroute at the 20-pass limit, G36 to K14 are in section 32, G38 to K15 in section 33, R14, G39 to G43, D13 and P13 to P16 in section 34, D13 stopped in its detailed route, and D14, K16 and P17 in section 35, K16's DRC the count of its second reroute at the 20-pass limit, the whole route after it stopped with its machine in its 12th pass, and P18 to P25, G44, D15 and K17 in section 36, and G45, K18, P26, G46 and G47 in section 37, G45's and K18's overflow that after their last mend round, G46's figures those where its hook was stopped, K18's DRC the count of its whole route after its first antenna round, and D17 and K19 in section 38, K19's overflow that after its last mend round and its DRC the count that its own router read when it was stopped, which its written database did not hold, and K20 and K21 in section 39, K20's overflow not known since its log was overwritten, K21's that of its whole route before the mend, and the DRC of both that of their last detailed route, and D18 and K22 in section 40, K22's figures as K21's), diagnosis.rst (G18), eco.rst (E runs of the ECO revision, whose figures are the round's own after its first repair, hold with the ECO's 60 ps; E14 stopped on an error in its first diode round and E15 when its machine was stopped, sections 9 and 10; E16 stopped on a placement check in its second diode round, section 11, and its overflow and DRC are those of its whole route; E17, section 12, is a trial on D12 with the closure stage's extraction, its DRC the count when it was stopped, E18, section 13, the same trial ended after 12 passes, and E19, section 14, ended after its whole route; E20, section 15, was stopped in its whole route, its overflow that after the mend and its DRC the count when it was stopped; E21, section 16, stopped in its legalization, and E22, section 17, was stopped in its whole route, its overflow that after the mend and its DRC the count after its last finished pass; E23 to E26, section 18, are global routes of K22's final database alone, with no repair and no mend, their overflow that of that global route), floorplan.rst (P09 to
P12, C06 to C09, C11, G19 to G22, G25), cts.rst (C12, C13 and G32) and signoff.rst (S runs). Overflow of G19 to
G22 is the count where the run was stopped, after the fifth congestion
iteration for G19 and G20, after the tenth for G21 and G22, and after
the twentieth for G25.

=====  =============================  ==============  =======  ========  ======  ========  ======  ==========
Run    Content                        Stage reached   WNS ns   TNS ns    Hold    Overflow  DRC     Area mm2
=====  =============================  ==============  =======  ========  ======  ========  ======  ==========
R01    hierarchical, no ABC, 64       synthesis       --       --        --      --        --      --
R02    hierarchical, ABC, 64          synthesis       --       --        --      --        --      --
R03    hierarchical, no ABC, 32       placement       -1.00    -2.97     --      --        --      --
R04    hierarchical, ABC, 32          placement       -0.84    -6.44     --      --        --      --
R05    flat, ABC speed, 32            placement       -5.28    -7,641    --      --        --      --
R06    flat, ABC speed, 64            global place    failed   --        --      --        --      --
R07    flat, ABC speed, 32 and 64     synthesis       --       --        --      --        --      --
R08    R04 with registered front end  placement       +0.23    0.00      --      --        --      --
R09    the flow, 32                   synthesis       --       --        --      --        --      --
R10    the flow, 64                   synthesis       --       --        --      --        --      --
P01    the flow, 32, fence 820x440    detailed place  failed   --        --      --        --      --
P02    fence 840x400, joined by name  placement       -11.69   -4,189    --      --        --      --
P03    fence joined by place          placement       -11.53   -4,200    --      --        --      --
P04    the flow, 32, fence 840x400    placement       +0.01    0.00      --      --        --      0.472
C01    P04, stock tree                clock tree      -4.86    -371      --      --        --      --
C02    P04, SRAMs on register tree    clock tree      +0.006   0.00      +0.15   --        --      --
G01    C02                            global route    --       --        --      8,693     --      --
R11    unused SRAM clocks tied low    synthesis       --       --        --      --        --      --
P05    R11, die 2,962, fence 1300     placement       +0.31    0.00      --      --        --      0.478
C03    P05                            clock tree      met      0.00      +0.15   --        --      --
G02    C03                            global route    --       --        --      3,215     --      --
P06    P05, branch metrics in fence   placement       +0.69    0.00      --      --        --      0.478
C04    P06                            clock tree      met      0.00      +0.15   --        --      --
G03    C04                            global route    --       --        --      6,098     --      --
P07    P06, channel blockages         placement       -0.75    -20.21    --      --        --      --
G04    tree of P07                    global route    --       --        --      1,217     --      --
R12    frozen RTL                     synthesis       --       --        --      --        --      --
P08    R12 on P07's floorplan         placement       +0.08    0.00      --      --        --      --
C05    P08                            clock tree      +0.072   0.00      +0.15   --        --      --
G05    C05, met1 0.30, no trunk rule  global route    +0.060   0.00      +0.15   0         --      --
D01    G05                            detailed route  --       --        --      --        34,200  --
G06    C05, met1 0.45, six threads    global route    --       --        --      0         --      --
G07    C05 rebuilt, seven threads     global route    +0.043   --        --      0         --      --
G08    adjustments 0.60 to 0.15       global route    --       --        --      7,867     --      --
G09    repair, then a full reroute    global route    -3.92    --        --      144       --      --
G10    G06 repeated                   global route    --       --        --      0         --      --
G11    no repair after global route   global route    -2.48    --        --      0         --      --
D03    G11, eight threads             detailed route  --       --        --      --        6,314   --
G12    slew and setup repair in hook  global route    +0.01    0.00      -0.99   0         --      --
G13    G12 with C05 rebuilt           global route    +0.01    0.00      -0.99   0         --      --
G14    G11 on the rebuilt tree        global route    -7.55    -407.50   --      0         --      --
G15    antennas, then repair          global route    failed   --        --      0         --      --
G16    G15, estimate taken again      global route    --       --        --      0         --      --
D04    G14, seven threads             detailed route  --       --        --      --        4       --
G17    G14, eight threads             global route    -7.55    -407.50   --      0         --      --
D05    G17, no antenna round after    final, GDS      -7.13    -729.12   -1.76   --        0       0.463
S01    sign-off of D05                sign-off        -7.95    -1,202    -2.72   --        0       0.463
G18    G17 rebuilt, wires measured    global route    -7.55    -407.51   --      0         --      --
P09    F1: lower band 644, 857x522    placement       +0.885   0.00      --      --        --      --
P10    F2: lower band 555, 1034x433   placement       -0.482   -2.66     --      --        --      --
C06    P09, buffers every 100 um      clock tree      --       --        +0.15   --        --      --
C07    P10, buffers every 100 um      clock tree      --       --        +0.15   --        --      --
C08    P09, stock tree options        clock tree      --       --        --      --        --      --
C09    C08 without clock-path slew    clock tree      --       --        --      --        --      --
G19    C06, trunk rules kept          global route    --       --        --      8,085     --      --
G20    C07, trunk rules kept          global route    --       --        --      6,168     --      --
G21    C06, trunk rules off           global route    --       --        --      2,482     --      --
G22    C07, trunk rules off           global route    --       --        --      2,655     --      --
R13    registers kept by name         synthesis       --       --        --      --        --      --
P11    R13, first layout's floorplan  placement       +0.850   0.00      --      --        --      --
C10    P11                            clock tree      --       --        +0.15   --        --      --
G23    C10, 30 iterations             global route    --       --        --      115       --      --
G24    C10, 50 iterations, no repair  global route    -4.547   -1,273    -0.177  0         --      --
P12    F3: region 1,800 x 321         placement       +0.718   0.00      --      --        --      --
C11    P12                            clock tree      --       --        --      --        --      --
G25    C11                            global route    --       --        --      1,304     --      --
G26    G24 with the repair hook       global route    -0.032   -0.03     +0.094  0         --      --
G27    G26, full legalization         global route    -0.677   -0.99     +0.002  0         --      --
G28    G18 repaired, antenna round    global route    -4.919   -141.1    -0.100  --        --      --
G29    C05, antennas around repair    global route    -1.280   -3.08     +0.11   38        --      --
D06    G27, eight threads             final, no GDS   -0.95    -5.21     --      --        0       --
K01    closure on D06, RCX inside     detailed route  failed   --        --      --        --      --
K02    K01 again                      detailed route  failed   --        --      --        --      --
K03    closure, extraction apart      detailed route  +0.390   0.00      +0.052  --        --      --
G30    C10, second round of three     global route    +0.048   --        +0.150  --        --      --
G31    G30 from a clean build         global route    +0.042   --        +0.145  93        --      --
S02    groups of sign-off on D06      sign-off        -1.252   -37       +0.031  --        0       --
C12    C10's tree, builder options    clock tree      --       --        --      --        --      --
C13    C10 with clock nets split      clock tree      --       --        --      --        --      --
G32    C13, stopped                   global route    +0.003   --        -0.035  191       --      --
D07    G31, eight threads             final, GDS      -0.65    -0.79     --      --        0       --
S03    sign-off of D07                sign-off        -1.435   -21.4     +0.058  --        0       0.475
K04    closure on D07, cut off        antenna round   +0.314   0.00      +0.061  --        24      --
C14    C10 with a rebalanced split    clock tree      --       --        --      --        --      --
G33    C14, stopped (DPL-0017)        global route    --       --        --      0         --      --
K05    closure, corners' rules        detailed route  +0.070   0.00      +0.062  3862      56      --
K06    K05, fresh global route        DPL-0033        +0.070   0.00      +0.062  160       0       --
C15    C10, far sinks onto leaves     clock tree      --       --        --      --        --      --
G34    C15, four threads              global route    +0.006   --        +0.026  144       --      --
D08    G34, eight threads             detailed route  --       --        --      --        0       --
K07    K06 to its end, six threads    PSM-0069        +0.070   0.00      +0.062  160       0       --
K08    closure on D08                 closure         +0.297   0.00      +0.054  177       0       --
K09    K08, third repair and split    stopped         --       --        --      --        --      --
K10    K08 with third repair          second repair   +0.139   0.00      +0.056  --        --      --
K11    K10 with trunk split           lost            --       --        --      --        --      --
G35    C15 rebuilt, 14 threads        global route    +0.006   --        +0.026  144       --      --
D09    G35, 14 threads                detailed route  --       --        --      --        0       --
K12    closure on D09                 closure         +0.297   0.00      +0.054  177       0       --
S04    sign-off of K12                sign-off        -0.206   -0.21     +0.044  --        0       0.486
K13    K12, long nets buffered        detailed route  +0.002   0.00      +0.054  1,423     20      --
E14    ECO round on K12, new form     diode round     +0.079   0.00      +0.055  --        --      --
E15    E14 after the name fix         diode round     +0.079   0.00      +0.055  --        --      --
G36    bc3c5e8 on D09, stopped        global route    --       --        --      --        --      --
G37    bc3c5e8 from synthesis         global route    +0.006   --        +0.026  144       --      --
D10    G37, 14 threads                detailed route  --       --        --      --        0       --
K14    closure on D10, long nets      second reroute  +0.159   0.00      +0.054  156       66      --
G38    ee55eda from synthesis         global route    +0.006   --        +0.026  144       --      --
D11    G38, 14 threads                detailed route  --       --        --      --        0       --
K15    closure on D11                 final, GDS      +0.159   0.00      +0.054  156       0       --
S05    sign-off of K15                sign-off        -0.725   -4.69     +0.037  --        0       0.486
E16    ECO round on K15               diode round     +0.056   0.00      +0.051  468       0       --
R14    new writer, 32                 synthesis       --       --        --      --        --      --
G39    139e9e4 from synthesis         global route    --       --        --      5,721     --      --
G40    G39 without port gates         global route    --       --        --      --        --      --
G41    3856763 on this machine        global route    --       --        --      0         --      --
D12    G41, 14 threads                detailed route  --       --        --      --        0       --
P13    G39, blockage above fence      global place    failed   --        --      --        --      --
P14    G39, blockages by fence        global place    failed   --        --      --        --      --
P15    G39, walk region 290 um        global place    failed   --        --      --        --      --
P16    G39, walk region 90 um         global place    failed   --        --      --        --      --
G42    G39, walk region 630 um        global route    --       --        --      108       --      --
G43    81aa2d0 from synthesis         global route    -0.592   --        -0.097  401       --      --
D13    G43, 14 threads                detailed route  --       --        --      --        --      --
D14    G43 again, 14 threads          detailed route  --       --        --      --        0       --
K16    closure on D14                 whole route     +0.176   0.00      +0.061  217       37      --
P17    G43, routability-driven        placement       --       --        --      --        --      --
E17    ECO trial on D12, kept clocks  detailed route  +0.022   0.00      +0.052  73        48      --
E18    E17 again, 12 passes           detailed route  +0.022   0.00      +0.052  73        78      --
E19    E18, cells off kept shapes     whole route     +0.022   0.00      +0.052  56        0       --
P18    G43, strip blockage, soft      global place    failed   --        --      --        --      --
P19    G43, combine in walk region    global place    failed   --        --      --        --      --
P20    G43, soft, walk to fence       global place    failed   --        --      --        --      --
P21    G43, strip blockage, 20%       global place    failed   --        --      --        --      --
P22    G43, 20%, walk to fence        global place    failed   --        --      --        --      --
P23    G43, 60%, walk 700 um          placement       -0.48    -8.61     --      --        --      --
P24    G43, target density 0.35       placement       -0.33    -14.44    --      --        --      --
P25    P24, strips, channel regions   placement       -0.08    -0.11     --      --        --      --
G44    0d37c83 from synthesis         global route    +0.011   --        +0.003  767       --      --
D15    G44, 14 threads                detailed route  --       --        --      --        0       --
K17    closure on D15                 whole route     +0.184   0.00      +0.062  832       94      --
G45    G44's netlist, mend trial      global route    --       --        --      610       --      --
K18    closure on D15, bf90f9e        whole route     +0.184   0.00      +0.062  661       31      --
P26    G44, channel mouths blocked    placement       -1.84    -224.39   --      --        --      --
G46    P26, 14 threads                global route    -0.003   --        -0.621  1537      --      --
G47    993129f from the floorplan     global route    +0.011   --        +0.003  767       --      --
D17    G47's flow from synthesis      detailed route  --       --        --      --        0       --
K19    closure on D17, feef349        second repair   +0.184   0.00      +0.062  661       29      --
K20    closure on D17, db3a425        closed          +0.184   0.00      +0.062  --        0       --
S06    sign-off of K20                sign-off        -2.175   -34.34    -0.226  --        0       0.491
K21    closure on D17, 16f162e        closed          +0.184   0.00      +0.062  593       0       --
S07    sign-off of K21                sign-off        -0.188   -0.20     +0.051  --        0       0.485
E20    K20, S06's parasitics          whole route     +0.033   0.00      +0.050  2416      246     --
D18    D17's inputs, 925894c          detailed route  --       --        --      --        0       --
K22    closure on D18, 925894c        closed          +0.184   0.00      +0.062  593       0       --
S08    sign-off of K22                sign-off        -0.188   -0.20     +0.051  --        0       0.485
E21    K22, S08's parasitics          legalization    +0.160   0.00      +0.051  --        --      --
E22    E21 after b574b18              whole route     +0.160   0.00      +0.051  1870      281     --
E23    K22 alone, clock wires kept    global route    --       --        --      1970      --      --
E24    K22 alone, none kept           global route    --       --        --      1481      --      --
E25    E23 without via pads           global route    --       --        --      1720      --      --
E26    E23 without diode pins         global route    --       --        --      772       --      --
=====  =============================  ==============  =======  ========  ======  ========  ======  ==========
