# cells added by repair and legalisation join the supplies
global_connect
