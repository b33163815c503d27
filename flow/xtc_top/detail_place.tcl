# cells added by repair come without supply connections
global_connect
