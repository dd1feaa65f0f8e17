# stepping C0: synthesis settings read over A0's, ahead of the design
