# fails: constrained
# takes one spare flip-flop's clock pin off its tie net, so only a tie cell's hold excuses the others
s/ ( spare_east_0_flop_0 CLK )//
