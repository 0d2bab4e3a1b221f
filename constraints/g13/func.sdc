# THE 1.3 GHZ GRADE, func mode
# vclk at 769 ps; the DMA's and scaler's budgets and the crossings' bounds follow it in the
# block's constraints, which this file reads.
set vclk_period 769
source constraints/func.sdc
