PNR := laypnr -exit
