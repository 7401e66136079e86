instance,pin,net
