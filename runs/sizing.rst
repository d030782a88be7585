Sizing by LAGS
==============

The requirements set LAGS within 24 to 48 so that the whole design comes nearest
113,000 cells as placed. The first synthesis and placement of each level were
counted at the planned 32 lags (runs r01 to r04 of ``runs.csv``), and the chain was
then placed again at 24 (run r05).

The counts are listed below. Placed instances include taps and the buffers of
placement repair; the top's were counted before its clock tree and hold repair.

=========  ====  ============  =================  ==================
level      LAGS  synthesized   placed instances   placed, no taps
=========  ====  ============  =================  ==================
bme_chain  32    26,383        28,701             27,792
bme_chain  24    22,395        23,924             23,176
bme_top    32    39,119        62,196             54,860
=========  ====  ============  =================  ==================

Each lag costs about 500 synthesized cells of a partition, against the plan's 300.
At 32 lags the whole is about 4 x 28,701 + 62,196 = 177,000 placed instances, and
at 24 about 158,000. No value of LAGS in the accepted range reaches 113,000, so LAGS
is set to 24, the nearest, and the planned size is corrected rather than the design
cut. The top is the larger miss. Its synthesized logic is 39,119 cells against the
plan's 17,000, because the plan did not count the pipeline registers of the eight
covariance and nine scoring multipliers (about 3,000 flops each in top_cov and
top_score), the 768-bit covariance result registers, and the 1,026 bus flops. Its
15,600 repair buffers at placement are mostly on the bus and on the wide SRAM
buses, and are the first target of the top's layout work.
