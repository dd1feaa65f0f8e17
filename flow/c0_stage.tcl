# stepping C0: stage procedures read over A0's
