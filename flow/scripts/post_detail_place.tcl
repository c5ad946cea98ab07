# repair buffers and scan buffers join the supplies
global_connect
