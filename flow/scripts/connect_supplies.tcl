# cells added by repair and buffering get their supply pins joined to the grid's nets
global_connect
