# Delay store with a wrong quarter select: beat b + 1 takes quarter 2 and beat b + 2 quarter 1
s/access_third\[\([0-3]\)\], access_second\[\1\]/access_second[\1], access_third[\1]/g
