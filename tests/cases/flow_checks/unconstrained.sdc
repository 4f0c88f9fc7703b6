source constraints/clocks.sdc
source constraints/board.sdc
