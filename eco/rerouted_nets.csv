net,cause
