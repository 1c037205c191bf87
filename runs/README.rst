Kebnekaise-MRC runs
===================

Each row is one layout or sign-off run of one level. Slack is at the slow
corner (setup) and the worse of slow and fast (hold), in ns, from the flow's
own timing unless the stage is a sign-off run, whose figures are
``signoff``'s own on extracted parasitics. Area is the standard-cell area in
um2, without the SRAMs. The commit holds the scripts and RTL that the run
used. Runs that decided something have a record beside this page. Runs S3
and S4 ran on a working tree whose back-end scripts were committed unchanged
as 43b330d. The release run from a clean checkout repeats them from the
commit named in the README.

The RTL is frozen at commit 04b7d5b, after the runs above. It changed after
S4 only in one comment.

======  ==========  =======  ===========  ==================  ======  =====  ======  ========  =====  =======  ============================
Run     Date        Commit   Level        Stage reached       WNS     TNS    Hold    Overflow  DRC    Area     Record
======  ==========  =======  ===========  ==================  ======  =====  ======  ========  =====  =======  ============================
P1      2026-12-23  7440503  mrc_channel  placement           +0.608  0                               260,403  2026-12-23-channel-place.rst
P2      2026-12-23  7440503  mrc_top      placement           +0.811  0                               372,770  2026-12-23-top-place.rst
P3      2026-12-23  558ad46  mrc_channel  routed, GDS         +0.405  0      +0.096  0         0      277,336  2026-12-23-channel-route.rst
S1      2026-12-23  558ad46  mrc_channel  sign-off: FAIL      +0.194  0      +0.086            0      277,336  2026-12-23-channel-route.rst
P4      2026-12-24  43b330d  mrc_top      routed, GDS         +0.454  0      +0.101  0         0      408,799  2026-12-24-top-route.rst
S2      2026-12-24  43b330d  mrc_top      sign-off: FAIL      +0.398  0      +0.100            0      408,799  2026-12-24-top-route.rst
S3      2026-12-24  43b330d  mrc_channel  sign-off: PASS      +0.194  0      +0.086            0      277,336  2026-12-23-channel-route.rst
S4      2026-12-24  787524f  mrc_top      sign-off: PASS      +0.398  0      +0.100            0      408,799  2026-12-24-top-route.rst
R1      2026-12-24  04b7d5b  both         release: PASS       +0.194  0      +0.086            0               2026-12-24-release.rst
P5      2026-12-24  cb2237b  mrc_channel  routed, GDS         +0.336  0      +0.042  0         0      272,089  2026-12-24-per-corner-wires.rst
P6      2026-12-24  cb2237b  mrc_top      routed, GDS         +0.020  0      +0.100  0         0      404,061  2026-12-24-per-corner-wires.rst
S5      2026-12-24  cb2237b  both         sign-off timing     +0.300  0      +0.014            0               2026-12-24-per-corner-wires.rst
P7      2026-12-24  cc9b27c  mrc_top      routed, GDS         +0.098  0      +0.088  0         0      396,562  2026-12-24-spine-stack.rst
P8      2026-12-24  trial    mrc_top      routed, GDS         +0.445  0      +0.074  0         0      401,672  2026-12-24-spine-stack.rst
P9      2026-12-24  trial    mrc_top      routed, GDS         +0.363  0      +0.039  0         0      396,595  2026-12-24-spine-stack.rst
P10     2026-12-24  425e72a  mrc_top      routed, GDS         +0.371  0      +0.083  0         0      401,391  2026-12-24-spine-stack.rst
P11     2026-12-24  cb2237b  mrc_channel  routed, GDS         +0.336  0      +0.098  0         0      272,165  2026-12-24-per-corner-wires.rst
S6      2026-12-24  8e33ede  mrc_channel  release: PASS       +0.300  0      +0.098            0      272,165  2026-12-24-closure-signoff.rst
S7a     2026-12-24  643ff51  mrc_top      sign-off: FAIL      +1.139  0      +0.078            3      401,391  2026-12-24-spine-stack.rst
P13     2026-12-24  8e33ede  mrc_top      routed, GDS         +0.302  0      +0.078  0         0      401,817  2026-12-24-spine-stack.rst
S7      2026-12-24  8e33ede  mrc_top      sign-off: PASS      +1.222  0      +0.048            0      401,817  2026-12-24-closure-signoff.rst
R2      2026-12-24  eefdd87  both         release: PASS       +0.300  0      +0.098            0               2026-12-24-release-1.0.rst
P14     2026-12-24  cd7dd54  mrc_channel  functional ECO      +0.104  0      +0.098  0         0      274,424  2026-12-24-eco-1.1.rst
P15     2026-12-24  cd7dd54  mrc_top      functional ECO      +0.298  0      +0.078  0         0      403,200  2026-12-24-eco-1.1.rst
S8      2026-12-24  b4b7bcc  mrc_channel  sign-off: OPEN      +0.197  0      +0.098            0      274,424  2026-12-24-eco-1.1.rst
S9      2026-12-24  b4b7bcc  mrc_top      sign-off: OPEN      +1.003  0      +0.049            0      403,200  2026-12-24-eco-1.1.rst
R3      2026-12-24  aaad350  both         release: FAIL       +0.197  0      +0.098            0               2026-12-24-release-1.1.rst
M1      2026-12-24  1077291  mrc_top      mutants only                                                         2026-12-24-release-1.1.1.rst
S10     2026-12-24  5c01f53  mrc_channel  sign-off: PASS      +0.197  0      +0.098            0      274,424  2026-12-24-release-1.1.1.rst
R4      2026-12-24  4e5c0e8  both         release: PASS       +0.197  0      +0.098            0               2026-12-24-release-1.1.1.rst
P16     2026-12-24  fe447ab  mrc_channel  spare cells         +0.091  0      +0.098  0         0      279,824  2026-12-24-release-1.2.rst
P17     2026-12-24  fe447ab  mrc_top      ECO, spare cells    +0.125  0      +0.079  0         0      424,461  2026-12-24-release-1.2.rst
M2      2026-12-24  3fa6ad8  mrc_top      mutants only                                                         2026-12-24-release-1.2.rst
M3      2026-12-24  3fa6ad8  mrc_channel  mutants only                                                         2026-12-24-release-1.2.rst
S11     2026-12-24  fe447ab  mrc_channel  sign-off: PASS      +0.185  0      +0.098            0      279,824  2026-12-24-release-1.2.rst
S12     2026-12-24  fe447ab  mrc_top      sign-off: PASS      +0.240  0      +0.050            0      424,461  2026-12-24-release-1.2.rst
D1      2026-12-24  0127eee  mrc_top      metal-only dry run  +0.240  0      +0.050            0      424,461  2026-12-24-metal-dry-run.rst
R5      2026-12-24  830ad93  both         release: PASS       +0.185  0      +0.098            0               2026-12-24-release-1.2.rst
M4      2026-12-24  9f34a47  mrc_top      mutants only                                                         2026-12-25-release-1.2.1.rst
P18     2026-12-24  35aeeab  mrc_top      metal-only ECO      +0.124  0      +0.080  0         0      424,461  2026-12-25-release-1.2.1.rst
S13     2026-12-24  35aeeab  mrc_channel  sign-off: FAIL      +0.185  0      +0.098            0      279,824  2026-12-25-release-1.2.1.rst
S14     2026-12-24  35aeeab  mrc_top      sign-off: FAIL      +0.239  0      +0.049            0      424,461  2026-12-25-release-1.2.1.rst
S15     2026-12-24  27fb0df  mrc_channel  sign-off: OPEN      +0.185  0      +0.098            0      279,824  2026-12-25-release-1.2.1.rst
R6a     2026-12-25  88b120a  both         release: stopped                                                     2026-12-25-release-1.2.1.rst
R6      2026-12-25  0fd7fe6  both         release: FAIL       +0.185  0      +0.098            0               2026-12-25-release-1.2.1.rst
R7a     2026-12-25  bb33edd  both         release: stopped                                                     2026-12-25-release-1.2.1-closeout.rst
R7      2026-12-25  80d96e1  both         release: PASS       +0.185  0      +0.098            0               2026-12-25-release-1.2.1-closeout.rst
P19     2026-12-25  5a37243  mrc_channel  routed, GDS         +0.353  0      +0.097  0         0      278,293  2026-12-25-base-layout-1.3.rst
P20     2026-12-25  5a37243  mrc_top      routed, GDS         +0.439  0      +0.068  0         0      410,165  2026-12-25-base-layout-1.3.rst
S16     2026-12-25  5a37243  mrc_channel  frozen, slack       +0.363  0      +0.059            0      278,293  2026-12-25-base-layout-1.3.rst
S17     2026-12-25  5a37243  mrc_top      frozen, slack       +1.121  0      +0.068            0      410,165  2026-12-25-base-layout-1.3.rst
M5      2026-12-25  37c3a28  mrc_top      mutants only                                                         2026-12-25-release-1.3.rst
M6      2026-12-25  3de0e5d  mrc_channel  mutants only                                                         2026-12-25-release-1.3.rst
W1      2026-12-25  80d96e1  mrc_top      power, window                                                        2026-12-25-release-1.3.rst
P21     2026-12-25  3738870  both         routed, GDS         +0.457  0      +0.086  0         0               2026-12-25-release-1.3.rst
P22a    2026-12-25  41a27a5  mrc_channel  routed, GDS         +0.331  0      -0.138  0         0      282,800  2026-12-25-release-1.3.rst
P22     2026-12-25  7d1cfe8  both         routed, GDS         +0.331  0      +0.099  0         0               2026-12-25-release-1.3.rst
P23     2026-12-25  e74e2f5  both         routed, GDS         +0.185  0      +0.066  0         0               2026-12-25-release-1.3.rst
P24     2026-12-25  7fcc745  both         routed, GDS         +0.178  0      +0.088  0         0               2026-12-25-release-1.3.rst
P25     2026-12-25  d0ad9dc  mrc_channel  routed, GDS         -2.848  -105   +0.099  0         0      277,803  2026-12-25-release-1.3.rst
P26     2026-12-25  trial    mrc_channel  routed, GDS         -0.327  -0.69  +0.098  0         0      281,521  2026-12-25-release-1.3.rst
P27     2026-12-25  trial    mrc_top      routed, GDS         +0.316  0      +0.075  0         0      415,842  2026-12-25-release-1.3.rst
S18     2026-12-25  f1fbb16  mrc_channel  sign-off: PASS      +0.331  0      +0.099            0      282,867  2026-12-25-release-1.3.rst
S19     2026-12-25  f1fbb16  mrc_top      sign-off: PASS      +0.914  0      +0.101            0      422,040  2026-12-25-release-1.3.rst
R8      2026-12-25  5008ba9  both         release: PASS       +0.331  0      +0.099            0               2026-12-25-release-1.3.rst
P28     2026-12-25  aa96863  mrc_top      routed, GDS         +0.254  0      +0.097  0         0      416,684  2026-12-25-release-1.3-trunk.rst
S20a    2026-12-25  aa96863  both         sign-off: stopped                                                    2026-12-25-release-1.3-trunk.rst
P29     2026-12-25  trial    mrc_top      routed, GDS         -0.052  -1.12  +0.098  0         0      427,213  2026-12-25-release-1.3-trunk.rst
P30     2026-12-25  trial    mrc_top      routed, GDS         -1.031  -146   +0.087  0         0      439,968  2026-12-25-release-1.3-trunk.rst
P31     2026-12-25  trial    mrc_top      routed, GDS         +0.552  0      +0.099  0         0      428,725  2026-12-25-release-1.3-trunk.rst
P32     2026-12-25  trial    mrc_top      routed, GDS         +0.153  0      +0.099  0         0      423,131  2026-12-25-release-1.3-trunk.rst
P33     2026-12-25  trial    mrc_top      routed, GDS         +0.077  0      +0.089  0         0      420,565  2026-12-25-release-1.3-trunk.rst
P34     2026-12-25  5435869  mrc_top      routed, GDS         +0.260  0      +0.097  0         0      422,737  2026-12-25-release-1.3-trunk.rst
S20b    2026-12-25  5435869  both         sign-off: stopped                                                    2026-12-25-release-1.3-trunk.rst
P35     2026-12-25  d5fb09d  mrc_top      routed, GDS         +0.082  0      +0.102  0         0      420,371  2026-12-25-release-1.3-trunk.rst
S21     2026-12-25  d5fb09d  both         sign-off: stopped                                                    2026-12-25-release-1.3-trunk.rst
P36     2026-12-25  9d974a2  both         routed, GDS         +0.291  0      +0.115  0         0      281,789  2026-12-25-release-1.3-trunk.rst
S22     2026-12-25  9d974a2  mrc_channel  sign-off: PASS      +0.300  0      +0.100            0      281,789  2026-12-25-release-1.3-trunk.rst
S23     2026-12-25  9d974a2  mrc_top      sign-off: PASS      +0.993  0      +0.099            0      421,133  2026-12-25-release-1.3-trunk.rst
R9      2026-12-25  ea4288c  both         release: PASS       +0.300  0      +0.100            0               2026-12-25-release-1.3-trunk.rst
P37     2026-12-25  1e723f0  both         routed, GDS         -0.117  -1.6   +0.033  0         0      293,479  2026-12-25-release-2.0.rst
P38     2026-12-25  1e723f0  both         routed, GDS         +0.166  0      +0.070  0         0      285,126  2026-12-25-release-2.0.rst
P39     2026-12-25  15408bf  both         routed, GDS         +0.037  0      +0.083  0         0      290,366  2026-12-25-release-2.0.rst
P40     2026-12-25  15408bf  both         stopped                                                              2026-12-25-release-2.0.rst
P41     2026-12-25  15408bf  mrc_channel  routed, GDS         +0.137  0      +0.101  0         0      286,067  2026-12-25-release-2.0.rst
P42     2026-12-25  15408bf  mrc_channel  routed, GDS                                                          2026-12-25-release-2.0.rst
P43     2026-12-25  a858bae  both         routed, GDS         +0.187  0      +0.109  0         0      290,202  2026-12-25-release-2.0.rst
S24a    2026-12-25  c117e1d  both         sign-off: stopped                                                    2026-12-25-release-2.0.rst
P44     2026-12-25  c117e1d  both         routed, GDS         +0.134  0      +0.108  0         0      304,977  2026-12-25-release-2.0.rst
P45     2026-12-25  c117e1d  both         routed, GDS         +0.039  0      +0.105  0         0      302,941  2026-12-25-release-2.0.rst
P46     2026-12-25  c117e1d  both         routed, GDS         +0.241  0      +0.086  0         0      293,996  2026-12-25-release-2.0.rst
P47     2026-12-25  c117e1d  both         routed, GDS         +0.221  0      +0.108  0         0      298,912  2026-12-25-release-2.0.rst
S25     2026-12-25  92137f2  mrc_channel  sign-off: FAIL      +0.248  0      +0.098            0      298,912  2026-12-25-release-2.0.rst
S25t    2026-12-25  92137f2  mrc_top      sign-off: stopped                                                    2026-12-25-release-2.0.rst
X1      2026-12-25  70cb2b1  mrc_channel  partial: FAIL       +0.254         +0.095                   298,921  2026-12-25-release-2.0.rst
X2      2026-12-25  70cb2b1  mrc_channel  partial: FAIL       +0.117         +0.090                   299,271  2026-12-25-release-2.0.rst
X3      2026-12-25  70cb2b1  mrc_channel  partial: FAIL       +0.262         +0.113                            2026-12-25-release-2.0.rst
X4      2026-12-25  70cb2b1  mrc_channel  routed, GDS         +0.247  0      +0.102  0         0      298,941  2026-12-25-release-2.0.rst
X5      2026-12-25  70cb2b1  mrc_channel  partial: PASS       +0.107         +0.097                   289,390  2026-12-25-release-2.0.rst
P48     2026-12-25  247d58a  both         routed, GDS         +0.074  0      +0.101  0         0      289,390  2026-12-25-release-2.0.rst
S26     2026-12-25  3e30b06  mrc_channel  sign-off: PASS      +0.107  0      +0.097            0      289,390  2026-12-25-release-2.0.rst
S26t    2026-12-25  3e30b06  mrc_top      sign-off: OPEN      +0.418  0      +0.075            0      437,105  2026-12-25-release-2.0.rst
R10     2026-12-25  fa8b0cc  both         release: FAIL       +0.107  0      +0.097            0               2026-12-25-release-2.0.rst
M7      2026-12-25  1549350  mrc_top      mutants only                                                         2026-12-25-release-2.0.rst
S27t    2026-12-25  1549350  mrc_top      partial: PASS                                                        2026-12-25-release-2.0.rst
R11     2026-12-25  1549350  both         release: PASS       +0.107  0      +0.097            0               2026-12-25-release-2.0.rst
P49     2026-12-25  abc00f0  mrc_top      routed, GDS         -0.260  -28.7  +0.084  0         0      427,975  2026-12-26-release-2.0.1.rst
S28t    2026-12-25  c4455ea  mrc_top      sign-off: PASS      +0.356  0      +0.082            0      427,975  2026-12-26-release-2.0.1.rst
R12     2026-12-25  90a9416  both         release: FAIL       +0.107  0      +0.097            0               2026-12-26-release-2.0.1.rst
P50     2026-12-26  a2af3af  mrc_top      routed, GDS         -0.308  -29.4  +0.085  0         0      431,443  2026-12-26-release-2.0.1.rst
S29t    2026-12-26  a2af3af  mrc_top      sign-off: PASS      +0.431  0      +0.083            0      431,443  2026-12-26-release-2.0.1.rst
R13     2026-12-26  b3f6349  both         release: PASS       +0.107  0      +0.097            0               2026-12-26-release-2.0.1.rst
DP1     2026-12-26  4b895b2  deep         routed, GDS         +0.022  0      +0.084  0         0      295,671  2026-12-26-deep-pass-1.rst
DS1     2026-12-26  423a8e0  deep part    sign-off: OPEN      +0.034  0      +0.074            0      295,671  2026-12-26-deep-pass-1.rst
DS1t    2026-12-26  423a8e0  deep top     sign-off: FAIL      +0.400  0      +0.089            0      445,007  2026-12-26-deep-pass-1.rst
DS2t    2026-12-26  0a7c870  deep top     partial: PASS                                                        2026-12-26-deep-pass-1.rst
DS3t    2026-12-26  0a7c870  deep top     sign-off: FAIL      +0.400  0      +0.089            0      445,007  2026-12-26-deep-pass-1.rst
DS4     2026-12-26  46062a0  deep part    sign-off: OPEN      +0.034  0      +0.074            0      295,671  2026-12-26-deep-pass-1.rst
DS4t    2026-12-26  46062a0  deep top     sign-off: OPEN      +0.400  0      +0.089            0      445,007  2026-12-26-deep-pass-1.rst
P51     2026-12-26  58669bf  mrc_top      routed, GDS         -0.299  -29.9  +0.098  0         0      441,518  2026-12-26-release-2.1.rst
S30t    2026-12-26  58669bf  mrc_top      sign-off: FAIL      +0.700  0      +0.093            0      441,518  2026-12-26-release-2.1.rst
DP2     2026-12-26  96030d6  deep top     routed, GDS         -0.262  -26.8  +0.103  0         0      446,484  2026-12-26-release-2.1.rst
DS5     2026-12-26  96030d6  deep part    sign-off: OPEN      +0.034  0      +0.074            0      295,671  2026-12-26-release-2.1.rst
DS5t    2026-12-26  96030d6  deep top     sign-off: FAIL      +0.447  0      +0.106            0      446,484  2026-12-26-release-2.1.rst
P52     2026-12-26  62d7e89  mrc_top      routed, GDS         -0.336  -28.8  +0.096  0         0      446,163  2026-12-26-release-2.1.rst
DP3     2026-12-26  62d7e89  deep top     routed, GDS         -0.427  -45.0  +0.083  0         0      448,101  2026-12-26-release-2.1.rst
P53     2026-12-26  dcd92fa  mrc_top      routed, GDS         -0.224  -17.7  +0.100  0         0      439,987  2026-12-26-release-2.1.rst
S31t    2026-12-26  dcd92fa  mrc_top      partial: PASS       +0.546  0      +0.083            0      439,987  2026-12-26-release-2.1.rst
DP4     2026-12-26  dcd92fa  deep top     routed, GDS         -0.365  -36.4  +0.100  0         0      439,058  2026-12-26-release-2.1.rst
DS6t    2026-12-26  dcd92fa  deep top     partial: PASS       +0.328  0      +0.094            0      439,058  2026-12-26-release-2.1.rst
R14     2026-12-26  1742ff5  both         stopped                                                                  2026-12-26-release-2.1.rst
R15     2026-12-26  cc0087a  both         stopped                                                                  2026-12-26-release-2.1.rst
R16     2026-12-26  2b1f002  both         release: PASS       +0.107  0      +0.097            0               2026-12-26-release-2.1.rst
P54     2026-12-26  31b65e2  mrc_top      routed, GDS         -0.325  -34.6  +0.099  0         0      438,898  2026-12-26-release-2.1.1.rst
DP5     2026-12-26  31b65e2  deep top     routed, GDS         -0.312  -40.7  +0.105  0         0      445,662  2026-12-26-release-2.1.1.rst
S32t    2026-12-26  31b65e2  mrc_top      partial: PASS       +0.730  0      +0.097            0      438,898  2026-12-26-release-2.1.1.rst
DS7t    2026-12-26  31b65e2  deep top     partial: PASS       +0.375  0      +0.087            0      445,662  2026-12-26-release-2.1.1.rst
R17     2026-12-26  b6c2f89  both         release: PASS       +0.107  0      +0.097            0               2026-12-26-release-2.1.1.rst
P55     2026-12-26  dc0e7f6  mrc_top      routed, GDS         -0.385  -33.6  +0.108  0         0      440,602  2026-12-27-release-2.1.2.rst
DP6     2026-12-26  dc0e7f6  deep top     routed, GDS         -0.244  -25.1  +0.101  0         0      444,751  2026-12-27-release-2.1.2.rst
S33t    2026-12-26  dc0e7f6  mrc_top      partial: PASS       +0.607  0      +0.086            0      440,602  2026-12-27-release-2.1.2.rst
DS8t    2026-12-26  dc0e7f6  deep top     partial: PASS       +0.362  0      +0.094            0      444,751  2026-12-27-release-2.1.2.rst
R18     2026-12-26  5c79e18  both         release: FAIL       +0.107  0      +0.097            0               2026-12-27-release-2.1.2.rst
P56     2026-12-27  (tree)   mrc_top      routed, GDS         -0.396  -35.3  +0.108  0         0      444,084  2026-12-27-release-2.1.2.rst
DP7     2026-12-27  (tree)   deep top     routed, GDS         -0.252  -25.9  +0.101  0         0      444,909  2026-12-27-release-2.1.2.rst
P57     2026-12-27  b2a7ae2  mrc_top      routed, GDS         -0.385  -33.6  +0.108  0         0      440,627  2026-12-27-release-2.1.2.rst
DP8     2026-12-27  b2a7ae2  deep top     routed, GDS         -0.257  -24.3  +0.098  0         0      447,453  2026-12-27-release-2.1.2.rst
S34t    2026-12-27  b2a7ae2  mrc_top      partial: PASS       +0.601  0      +0.086            0      440,627  2026-12-27-release-2.1.2.rst
DS9t    2026-12-27  b2a7ae2  deep top     partial: PASS       +0.376  0      +0.094            0      447,453  2026-12-27-release-2.1.2.rst
R19     2026-12-27  17ebb14  both         release: PASS       +0.107  0      +0.097            0               2026-12-27-release-2.1.2.rst
R20     2026-12-27  df8a671  both         release: PASS       +0.107  0      +0.097            0               2026-12-27-spread-run.rst
======  ==========  =======  ===========  ==================  ======  =====  ======  ========  =====  =======  ============================

From P5 on, the flow's slack comes from per-corner wires, and the top's flow
figure is that of the ``flow`` mode, whose worst paths are ``scan_en``
loads; sign-off's figures are those of ``func`` and ``shift``. S5 gives the
partition's figures (the top's were +0.116 and +0.104 ns). P8 and P9 were
trials of the spine's height that were not committed; P12, the held port
nets alone, gave the same layout as P13 but for the Metal1 ring. S6 ran
before the constraints' comments of 643ff51; the partition rebuilt at
8e33ede has the same DEF and GDS checksums. S7 ran on a working tree whose
layout scripts equal commit 8e33ede. R2 is the release run of release 1.0;
its setup and hold are the partition's (the top's: +1.222 and +0.048 ns).

P14 and P15 are the functional ECO of release 1.1 on release 1.0's routed
layouts; their layout scripts are those of cd7dd54 and their patches those
committed in 20e8ee5, and their area column is the cell area that sign-off
reads. S8 and S9 ran with ``--record`` on a working tree whose scripts,
RTL and cases equal commit b4b7bcc; they renewed ``signoff.csv``. Both are
open: the partition's overall mutant draw misses its bar by one, and the
top's ``levels`` check reads that verdict. R3 is the release run of release
1.1; its setup and hold are the partition's (the top's: +1.003 and +0.049
ns), and under the release bars the same two items fail at the levels,
while every other check and every own check passed.

M1 drew the top's mutants again with the system testbench unchanged, on a
working tree whose RTL and cases equal commit 1077291. S10 is the
partition's sign-off with ``--record`` on release 1.1's layouts and the
partition testbench of 5c01f53; it renewed the partition's rows of
``signoff.csv``. R4 is the release run of release 1.1.1; its setup and hold
are the partition's (the top's: +1.003 and +0.049 ns).


P16 and P17 are release 1.2's stages on release 1.1.1's layouts: the
partition's spare cells, and the top's functional patch (``REVISION``)
followed by its spare cells; their layout scripts are those of fe447ab.
M2 and M3 drew both levels' mutants on release 1.2's RTL and cases
(3fa6ad8). S11 and S12 ran ``make signoff`` with ``--record`` (without the
release bars, which refuse to record) on a working tree whose scripts equal
fe447ab; they renewed ``signoff.csv``, committed in 830ad93, and every own
check passed. D1 is the metal-only dry run on a copy of S12's top, judged by
its own configuration with ``--only frozen,equiv,timing,decks``. R5 is the
release run of release 1.2; its setup and hold are the partition's (the
top's: +0.240 and +0.050 ns), and its DEF and GDS equal those of P16, P17
and D1's start, checksum for checksum.

M4 drew the top's mutants on release 1.2.1's RTL and cases (9f34a47). P18 is
the metal-only stage on release 1.2's routed top, with the layout scripts
of 35aeeab. S13 and S14 ran ``make signoff`` with ``--record`` on a working
tree whose scripts equal 35aeeab and renewed ``signoff.csv`` (committed in
88b120a): the partition failed ``frozen`` alone, on sign-off's refusal of a
start with the final layout's bytes, and the top failed ``levels`` alone,
which reads the partition's verdict. S15 ran the partition again with that
refusal listed as a tool row in ``signoff/pending``. R6a, the first release
run, stopped the partition's ``gatesim``, ``size``, ``equiv`` and ``record``
checks because the empty build folder had no partition netlist; the flow
then synthesized it (0fd7fe6). R6 is the release run of release 1.2.1; its
setup and hold are the partition's (the top's: +0.239 and +0.049 ns).

R7a and R7 are the release runs of release 1.2.1's close-out, in which the
partition has no frozen table. R7a, at bb33edd, was stopped at its start
build because that commit's configuration still named the deleted table.
R7, at 80d96e1, gave SIGNOFF PASS at both levels under the release bars;
its setup and hold are the partition's (the top's: +0.239 and +0.049 ns).

P19 and P20 are the first base layout of both levels from RTL for release
1.3, on the release 1.2.1 RTL, with the spares placed in the placement
stage and release 1.2.1's outline and pins. S16 and S17 judged them with
``--only frozen,slack`` against release 1.2.1's final DEFs; no whole
sign-off ran.

M5 and M6 drew the top's and the partition's mutants on release 1.3's
gated RTL (37c3a28 and 3de0e5d). W1 ran the top's power check again on
R7's layouts over the workload's last 16,384 cycles, which release 1.3's
configuration names. P21 to P27 are release 1.3's layouts of the gated RTL:
P22 reached every target, and P23 to P27 tried the drawn top trunk, the
registers at the SRAM pins and the gate groups, which cost the timing
targets (P25 and P26 are judged by the flow's own timing, and P26 and P27
ran on working trees). S18 and S19 ran ``make signoff`` with ``--record``
on the working tree at f1fbb16, with P22's layout scripts; they renewed
``signoff.csv``. A merge had left the partition's frozen table out of S18's
configuration (put back in 58eefff), so R8 is the first run that judges it. R8 is the release run of release 1.3; its setup and hold are the
partition's (the top's: +0.914 and +0.101 ns). Both levels passed sign-off
under the release bars, and the own spare distance check failed at the top.

P28 to P36 close that check and add the drawn top trunk, the SRAM
registers at their pins and the clock-gate groups. P28 to P35 lay out the
top alone on P22's partition; P36's row gives the partition's figures (the
top's: +0.250 and +0.100 ns, 421,133 um2). P29 to P33 ran on working trees
(P29 with 7fcc745's trunk, P30 to P32 with steps of the trunk that 5435869
holds, P33 with buffers inside the centre channel). P35 and P36 ran in a
second checkout whose scripts differ from d5fb09d and 9d974a2 only in
comments and the order of two settings; S22 and S23 gave the same DEFs.
S20a, S20b and S21 were stopped when the layout that they judged was
replaced. S22 and S23 ran ``make signoff`` with ``--record`` and renewed
``signoff.csv`` (ea4288c). R9 is the release run of release 1.3 at
ea4288c; its setup and hold are the partition's (the top's: +0.993 and
+0.099 ns).

P37 to P48 and X1 to X5 belong to release 2.0 at 6.25 ns and ran on
working trees; the commit is the last one before each run, and the record
2026-12-25-release-2.0.rst gives each run's change. Their slack is the
partition's in the flow's own mode (``scan_en`` free); the top's is in the
record. P40 was stopped when the SRAM clock script changed, P42 was a
partition layout made by a second make that ran beside P41's checks
(its flat figures are void), S24a was stopped when synthesis was found to
leave the floorplan's area band, and S25t was stopped once its mutant bar
had failed and the partition's layout was to change. X1 to X5 are trials
of the partition's power (X4 the power recovery of X1 at a margin of
0.05 ns, which changed nothing). S26 and S26t ran ``signoff --record`` and
renewed ``signoff.csv`` (fa8b0cc). R10 is the release run of release 2.0
at fa8b0cc: SIGNOFF PASS for the partition and SIGNOFF FAIL for the top,
whose one failed check is the mutant bar listed open; its setup and hold
are the partition's (the top's: +0.418 and +0.075 ns). The RTL of release 2.0 is frozen at a858bae.
M7 drew the top's mutants on the working tree with release 2.0's stimulus
of ``loops`` and ``bursts`` (committed as 1549350), and S27t ran the top's
gate simulation with it on S26t's netlists (``--only
lock,design,bench,gatesim``). R11 is the release run of release 2.0 at
1549350: SIGNOFF PASS at both levels, with the same final DEFs and GDSs as
R10; its setup and hold are the partition's (the top's: +0.418 and
+0.075 ns).
P49 to R13 made release 2.0.1: the top laid out again with a 24.96 um
centre channel from its unchanged netlist, S28t and S29t the sign-off runs
with ``--record`` that renewed the top's record. R12 is the first release
run (SIGNOFF PASS at both levels, ``make port-budgets`` failed by
0.004 ns), P50 the top with the ECO's ADC bound, and R13 the release run
of release 2.0.1 at b3f6349, which passed every step. The setup and hold
of R12 and R13 are the partition's (the top's in R13: +0.431 and
+0.083 ns); P49 and P50 give the flow's own ``flow``-mode figures.
DP1 laid out the deep-alignment derivative's two levels (``deep``; its row gives the
partition's flow figures; the top's flow figure is -0.346 ns in the
``flow`` mode, on ``scan_en``), DS1 and DS1t are its first sign-off runs,
with ``--record``, DS2t the top's gate simulation after the first fix of
its assertions (``--only gatesim``), DS3t the top's full run on that fix,
and DS4 and DS4t both levels on the RTL frozen at 46062a0.

P51 to R16 are release 2.1's function repairs, which change only the tops'
RTL. P51 and DP2 laid out both tops on the first repairs, and S30t and DS5t
signed them off while the RTL moved on, so their ``rtl`` check failed; DS5t
also failed ``crossings``. P52 and DP3 were the record runs' layouts, whose
sign-off was stopped when ``crossings`` failed at both tops (the merged reset
bypass). P53 and DP4 laid out dcd92fa, and S31t and DS6t renewed both tops'
record with the timing, power, placement, routing, size, exception,
crossing and bench checks. The release runs R14 and R15 were stopped for
test changes, and R16 is the release run. The partition rows of R16 are
the base partition's.

P54 to R17 are release 2.1.1's symbol-phase repair, which changes only the
tops' RTL. P54 and DP5 laid out both tops on 31b65e2, and S32t and DS7t
renewed both tops' record with the same checks as S31t and DS6t, and the
partitions' power figures on their new workload run files. R17 is the
release run; its partition row is the base partition's.

P55 to R19 are release 2.1.2's repair of the stop, which changes only the
tops' RTL, and the routed ECO's bound on every partition input. P55 and DP6
laid out both tops on dc0e7f6, and S33t and DS8t renewed their record. R18,
the release run of 5c79e18, passed sign-off at both base levels but failed
the port budget check at both products. P56 and DP7 tried a first bound on
the working tree after 5c79e18 and were not kept; P57 and DP8 laid out the
committed bound (b2a7ae2), S34t and DS9t renewed the record, and R19 is the
release run. The partition rows of R18 and R19 are the base partition's.

R20 is the release run of the acquisition bench's ``spread`` run and
``make acquisition-mutants``, with release 2.1.2's RTL and flow; its
partition row is the base partition's.

Register activity
-----------------

``ranking/`` holds the register groups of each level ranked by activity on
the run that the level's power check reads, as ``make ranking`` writes them
into ``build/ranking/``. The partition's table covers the whole workload run
of its own testbench (97,971 rising edges of ``clk_core``). The top's covers
the last 16,384 cycles of the system testbench's workload run, from 595,800
to 715,403 ns, and leaves out the four partitions. A group is one register
signal of the RTL. Its share is the fraction of its clock's rising edges in
the window at which its value changes, and ``idle_bits`` is its width times
one less that share. Each existing clock gate is listed with the share of
edges at which its enable is high. The first line of each table names the
commit that generated it.

The tables were written again on release 2.0's RTL at 4c12b74, with the
runs at 7.30 ns on ``tests/cases_137`` as before. A register whose elements
sit behind gates of their own is ranked one element at a time
(``offset_port[k]``, ``weight_port[k]`` and ``u_combiner.window_stat[k]``
at the top). At the top no ungated group has more than 16 idle bits, and
those are the register port's transfer registers on ``clk_reg``. In the
partition the largest ungated groups are the SRAM read words
``u_align_buffer.read_word0`` and ``read_word1`` (32 bits each, share 0.25),
which release 2.0 registers at the SRAM pins; they are left ungated, since
the RTL of release 2.0 is frozen.
